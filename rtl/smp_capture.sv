// Sample capture and packing

module smp_capture (
  input  logic           smp_clk,
  input  logic           smp_rst_n,
  input  logic [1:0]     smp_l1_i,
  input  logic [1:0]     smp_l1_q,
  input  logic [1:0]     smp_l2_i,
  input  logic [1:0]     smp_l2_q,
  input  logic           capture_en,
  input  logic           smp_reset_toggle,
  output logic           smp_reset_ack_toggle,
  input  logic [23:0]    epoch_len,
  output logic           buf_write,
  output logic [7:0]     buf_addr,
  output logic [31:0]    buf_l1_data,
  output logic [31:0]    buf_l2_data,
  output logic [8:0]     wptr_gray,
  output logic [4*42-1:0] tags,
  output logic           tmark
);

  localparam logic [23:0] MIN_EPOCH_LEN = 24'd1024;

  logic [3:0]  sample_l1;
  logic [3:0]  sample_l2;
  logic        capture_sync;
  logic        reset_toggle_sync;
  logic        apply_reset;
  logic [2:0]  sample_index;
  logic        take;
  logic        word_end;
  logic [27:0] pack_l1;
  logic [27:0] pack_l2;
  logic [8:0]  word_addr;
  logic        write_done;
  logic [23:0] epoch_len_held;
  logic [23:0] epoch_len_used;
  logic [23:0] epoch_remaining;
  logic        epoch_sample;
  logic [31:0] epoch_number;
  logic [31:0] epoch_number_next;
  logic [1:0]  frame_slot;
  logic [8:0]  frame_offset;
  logic        frame_begin;

  // Register the pins
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_l1 <= '0;
      sample_l2 <= '0;
    end else begin
      sample_l1 <= {smp_l1_i, smp_l1_q};
      sample_l2 <= {smp_l2_i, smp_l2_q};
    end
  end

  // Synchronize the controls from the core
  sync_bit u_capture_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (capture_en),
    .q     (capture_sync)
  );

  sync_bit u_reset_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (smp_reset_toggle),
    .q     (reset_toggle_sync)
  );

  // Apply a sample reset on each toggle and acknowledge it
  assign apply_reset = reset_toggle_sync ^ smp_reset_ack_toggle;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_reset_ack_toggle <= 1'b0;
    end else begin
      smp_reset_ack_toggle <= reset_toggle_sync;
    end
  end

  // Start and stop only at a word boundary
  assign take = !apply_reset && (sample_index != 3'd0 || capture_sync);
  assign word_end = take && sample_index == 3'd7;

  // Pack eight samples a word, oldest in the low bits
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_index <= '0;
      pack_l1 <= '0;
      pack_l2 <= '0;
    end else if (apply_reset) begin
      sample_index <= '0;
    end else if (take) begin
      sample_index <= sample_index + 3'd1;
      pack_l1 <= {sample_l1, pack_l1[27:4]};
      pack_l2 <= {sample_l2, pack_l2[27:4]};
    end
  end

  // Write the full word to both buffers
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      buf_write <= 1'b0;
      buf_addr <= '0;
      buf_l1_data <= '0;
      buf_l2_data <= '0;
    end else begin
      buf_write <= word_end;
      if (word_end) begin
        buf_addr <= word_addr[7:0];
        buf_l1_data <= {sample_l1, pack_l1};
        buf_l2_data <= {sample_l2, pack_l2};
      end
    end
  end

  // Advance the Gray pointer a cycle after the write has landed
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      word_addr <= '0;
      write_done <= 1'b0;
      wptr_gray <= '0;
    end else begin
      write_done <= buf_write;
      if (word_end) begin
        word_addr <= word_addr + 9'd1;
      end
      if (write_done) begin
        wptr_gray <= word_addr ^ (word_addr >> 1);
      end
    end
  end

  // Hold the epoch length while capture is off
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      epoch_len_held <= MIN_EPOCH_LEN;
    end else if (!capture_sync && sample_index == 3'd0) begin
      epoch_len_held <= epoch_len;
    end
  end

  assign epoch_len_used = (epoch_len_held < MIN_EPOCH_LEN) ? MIN_EPOCH_LEN : epoch_len_held;

  // Count captured samples down to the next epoch sample
  assign epoch_sample = take && epoch_remaining == '0;
  assign epoch_number_next = epoch_number + 32'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      epoch_remaining <= '0;
      epoch_number <= '1;
      tmark <= 1'b0;
    end else begin
      tmark <= epoch_sample;
      if (epoch_sample) begin
        epoch_remaining <= epoch_len_used - 24'd1;
        epoch_number <= epoch_number_next;
      end else if (take) begin
        epoch_remaining <= epoch_remaining - 24'd1;
      end
    end
  end

  // Tag each frame with its epoch sample
  assign frame_slot = word_addr[7:6];
  assign frame_offset = {word_addr[5:0], sample_index};
  assign frame_begin = take && frame_offset == '0;

  // Decode the slot and write each at a constant position. Yosys turns a
  // variable part-select on the left into a select at a negative offset, and
  // a Verilator simulation of that netlist reads another bit range.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      tags <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (frame_slot == 2'(s) && epoch_sample) begin
          tags[42*s +: 42] <= {1'b1, frame_offset, epoch_number_next};
        end else if (frame_slot == 2'(s) && frame_begin) begin
          tags[42*s +: 42] <= {1'b0, 9'd0, epoch_number};
        end
      end
    end
  end

endmodule
