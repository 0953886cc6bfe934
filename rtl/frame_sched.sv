// Frame and slot scheduler

module frame_sched (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [8:0]      wptr_gray,
  input  logic [4*42-1:0] tags,
  input  logic            trk_en,
  input  logic            trk_reset_req,
  output logic            trk_clear,
  output logic            buf_read,
  output logic [7:0]      buf_addr,
  input  logic [31:0]     buf_l1_data,
  input  logic [31:0]     buf_l2_data,
  output logic [31:0]     bus_l1_word,
  output logic [31:0]     bus_l2_word,
  output logic [1:0]      bus_pair,
  output logic            bus_valid,
  output logic            slot_start,
  output logic [2:0]      slot_channel,
  output logic            store_start,
  output logic            frame_has_epoch,
  output logic [8:0]      frame_epoch_offset,
  output logic [31:0]     frame_epoch_number,
  output logic            frame_done,
  output logic            busy,
  output logic            frame_count_inc,
  output logic [2:0]      overrun_inc
);

  // Slot timing in core cycles
  localparam logic [8:0] BURST_FIRST = 9'd16;
  localparam logic [8:0] BURST_LAST = 9'd271;
  localparam logic [8:0] STORE_FIRST = 9'd280;
  localparam logic [8:0] SLOT_LAST = 9'd291;
  localparam logic [2:0] LAST_SLOT = 3'd4;

  // A read three cycles ahead puts the word on the bus for its first pair
  localparam logic [8:0] READ_FIRST = BURST_FIRST - 9'd3;
  localparam logic [8:0] READ_LAST = BURST_LAST - 9'd6;

  // With three whole frames written, the fourth quarter is being filled and
  // the oldest one would be overwritten within its own read, so skip ahead.
  localparam logic [2:0] SKIP_FRAMES = 3'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [8:0]  wptr_sync_gray;
  logic [8:0]  wptr_sync_bin;
  logic [8:0]  wptr_words;
  logic [2:0]  frame_next;
  logic [1:0]  frame_slot;
  logic [2:0]  frames_ready;
  logic [2:0]  start_frame;
  logic [2:0]  start_skip;
  logic        frame_ready;
  logic [8:0]  cycle;
  logic [8:0]  cycle_next;
  logic [2:0]  slot;
  logic [2:0]  slot_next;
  logic        slot_end;
  logic        frame_end;
  logic        start_now;
  logic        clear_now;
  logic        running_next;
  logic [5:0]  read_word;
  logic        read_issue;
  logic [1:0]  read_delay;
  logic [41:0] tag_selected;

  // Synchronize the write pointer bit by bit
  for (genvar b = 0; b < 9; b++) begin : g_wptr_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wptr_gray[b]),
      .q     (wptr_sync_gray[b])
    );
  end

  // Convert the pointer to binary
  for (genvar b = 0; b < 9; b++) begin : g_wptr_bin
    assign wptr_sync_bin[b] = ^wptr_sync_gray[8:b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr_words <= '0;
    end else begin
      wptr_words <= wptr_sync_bin;
    end
  end

  // Count the whole frames written since the next frame began
  assign frames_ready = wptr_words[8:6] - frame_next;

  // The next frame can begin up to one frame past the pointer, and the
  // difference then reads as seven frames, so seven means none.
  assign frame_ready = frames_ready != 3'd0 && frames_ready != 3'd7;

  // Skip to the newest whole frame when too many are waiting
  always_comb begin
    if (frame_ready && frames_ready >= SKIP_FRAMES) begin
      start_skip = frames_ready - 3'd1;
    end else begin
      start_skip = 3'd0;
    end
  end

  assign start_frame = frame_next + start_skip;

  // Find the slot and frame boundaries
  assign slot_end = state == RUN && cycle == SLOT_LAST;
  assign frame_end = slot_end && slot == LAST_SLOT;

  // Apply a tracking reset at a slot boundary, or at once when idle
  assign clear_now = trk_reset_req && !trk_clear && (state != RUN || slot_end);

  assign start_now = !clear_now && trk_en && frame_ready
                     && (state == WAIT || frame_end);

  always_comb begin
    state_next = state;
    if (clear_now) begin
      state_next = IDLE;
    end else if (start_now) begin
      state_next = RUN;
    end else if (frame_end) begin
      state_next = trk_en ? WAIT : IDLE;
    end else if (state == IDLE && trk_en && !trk_clear) begin
      state_next = WAIT;
    end else if (state == WAIT && !trk_en) begin
      state_next = IDLE;
    end
  end

  // Step the slot cycle and slot
  always_comb begin
    cycle_next = '0;
    slot_next = '0;
    if (start_now) begin
      cycle_next = '0;
      slot_next = '0;
    end else if (state == RUN && !clear_now) begin
      if (slot_end) begin
        cycle_next = '0;
        slot_next = slot + 3'd1;
      end else begin
        cycle_next = cycle + 9'd1;
        slot_next = slot;
      end
    end
  end

  assign running_next = state_next == RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= '0;
      slot <= '0;
      frame_next <= '0;
      frame_slot <= '0;
    end else begin
      state <= state_next;
      cycle <= cycle_next;
      slot <= slot_next;
      if (state_next == IDLE) begin
        frame_next <= wptr_words[8:6] + {2'd0, wptr_words[5:0] != 6'd0};
      end else if (start_now) begin
        frame_next <= start_frame + 3'd1;
        frame_slot <= start_frame[1:0];
      end
    end
  end

  // Issue the tracking reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_clear <= 1'b0;
    end else begin
      trk_clear <= clear_now;
    end
  end

  // Register the slot strobes for the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_channel <= '0;
      store_start <= 1'b0;
      frame_done <= 1'b0;
      busy <= 1'b0;
      frame_count_inc <= 1'b0;
      overrun_inc <= '0;
    end else begin
      slot_start <= running_next && cycle_next == '0;
      slot_channel <= slot_next;
      store_start <= running_next && cycle_next == STORE_FIRST;
      frame_done <= frame_end && !clear_now;
      busy <= running_next;
      // A frame that ran all its slots counts, even with a reset applied at its end
      frame_count_inc <= frame_end;
      overrun_inc <= start_now ? start_skip : 3'd0;
    end
  end

  // Read the frame's tag once it is whole
  assign tag_selected = tags[42*start_frame[1:0] +: 42];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_has_epoch <= 1'b0;
      frame_epoch_offset <= '0;
      frame_epoch_number <= '0;
    end else if (start_now) begin
      frame_has_epoch <= tag_selected[41];
      frame_epoch_offset <= tag_selected[40:32];
      frame_epoch_number <= tag_selected[31:0];
    end
  end

  // Read each word of the frame once per burst
  assign read_issue = running_next && cycle_next >= READ_FIRST && cycle_next <= READ_LAST
                      && cycle_next[1:0] == READ_FIRST[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_read <= 1'b0;
      buf_addr <= '0;
      read_word <= '0;
      read_delay <= '0;
    end else begin
      buf_read <= read_issue;
      read_delay <= {read_delay[0], buf_read};
      if (read_issue) begin
        buf_addr <= {frame_slot, read_word};
        read_word <= read_word + 6'd1;
      end else if (cycle_next == '0) begin
        read_word <= '0;
      end
    end
  end

  // Drive the sample buses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_l1_word <= '0;
      bus_l2_word <= '0;
      bus_pair <= '0;
      bus_valid <= 1'b0;
    end else begin
      if (read_delay[1]) begin
        bus_l1_word <= buf_l1_data;
        bus_l2_word <= buf_l2_data;
      end
      bus_pair <= cycle_next[1:0];
      bus_valid <= running_next && cycle_next >= BURST_FIRST && cycle_next <= BURST_LAST;
    end
  end

endmodule
