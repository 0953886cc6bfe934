// Lane context memory and swap engine

module lane_ctx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trk_clear,
  input  logic         slot_start,
  input  logic [2:0]   slot_channel,
  input  logic         store_start,
  input  logic [4:0]   ch_enable,
  input  logic [639:0] store_vector,
  output logic         load_valid,
  output logic [3:0]   load_index,
  output logic [63:0]  load_data,
  output logic         load_done,
  output logic         active,
  output logic [2:0]   channel,
  output logic         channel_enabled,
  output logic         dump_only,
  output logic [4:0]   ch_busy,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [5:0]   host_addr,
  input  logic [63:0]  host_wdata,
  input  logic [63:0]  host_wmask,
  output logic         host_ack,
  output logic [63:0]  host_rdata,
  input  logic         loop_req,
  input  logic [5:0]   loop_addr,
  input  logic [63:0]  loop_wdata,
  input  logic [63:0]  loop_wmask,
  output logic         loop_ack,
  input  logic         bist_en,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_wmask,
  output logic [63:0]  bist_rdata
);

  localparam logic [3:0] LOAD_LAST = 4'd11;
  localparam logic [3:0] STORE_LAST = 4'd9;
  localparam int PENDING_BIT = 43;

  logic        work;
  logic [5:0]  base;
  logic        loading;
  logic        storing;
  logic [3:0]  count;
  logic        read_valid;
  logic [3:0]  read_index;
  logic        data_valid;
  logic [3:0]  data_index;
  logic        writing;
  logic [3:0]  write_index;
  logic [63:0] store_word;
  logic [63:0] store_data;
  logic [4:0]  slot_busy;
  logic [4:0]  pending;
  logic        swap_access;
  logic        last_write;
  logic        loop_grant;
  logic        host_grant;
  logic        host_read;
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;
  logic [63:0] sram_rdata;

  // Decide at slot start whether the slot has work. A disabled channel works
  // only to send a dump left pending, and stays busy until that slot stores.
  assign work = ch_enable[slot_channel] || pending[slot_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      channel_enabled <= 1'b0;
      dump_only <= 1'b0;
      base <= '0;
    end else if (slot_start) begin
      channel <= slot_channel;
      channel_enabled <= ch_enable[slot_channel];
      dump_only <= !ch_enable[slot_channel] && pending[slot_channel];
      base <= {slot_channel, 3'b000} + {1'b0, slot_channel, 2'b00};
    end
  end

  // Sequence the reads of the load phase and the word selection of the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      loading <= 1'b0;
      storing <= 1'b0;
      count <= '0;
    end else if (trk_clear) begin
      active <= 1'b0;
      loading <= 1'b0;
      storing <= 1'b0;
      count <= '0;
    end else if (slot_start) begin
      active <= work;
      loading <= work;
      storing <= 1'b0;
      count <= '0;
    end else if (store_start) begin
      storing <= active;
      count <= '0;
    end else if (loading) begin
      loading <= count != LOAD_LAST;
      count <= count + 4'd1;
    end else if (storing) begin
      storing <= count != STORE_LAST;
      count <= count + 4'd1;
    end else if (last_write) begin
      active <= 1'b0;
    end
  end

  // Register the read data once more, so that the datapath's load fanout
  // does not pull its flops along the macro's data pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      data_valid <= 1'b0;
      data_index <= '0;
      load_valid <= 1'b0;
      load_index <= '0;
      load_done <= 1'b0;
    end else if (trk_clear) begin
      read_valid <= 1'b0;
      read_index <= '0;
      data_valid <= 1'b0;
      data_index <= '0;
      load_valid <= 1'b0;
      load_index <= '0;
      load_done <= 1'b0;
    end else begin
      read_valid <= loading;
      read_index <= count;
      data_valid <= read_valid;
      data_index <= read_index;
      load_valid <= data_valid;
      load_index <= data_index;
      load_done <= load_valid && load_index == LOAD_LAST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_data <= '0;
    end else if (data_valid) begin
      load_data <= sram_rdata;
    end
  end

  // Select and register each stored word, then write it
  always_comb begin
    store_word = '0;
    for (int w = 0; w < 10; w++) begin
      if (count == w[3:0]) begin
        store_word = store_vector[64*w +: 64];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_index <= '0;
      store_data <= '0;
    end else if (trk_clear) begin
      writing <= 1'b0;
      write_index <= '0;
    end else begin
      writing <= storing;
      write_index <= count;
      if (storing) begin
        store_data <= store_word;
      end
    end
  end

  assign last_write = writing && write_index == STORE_LAST;

  // Mark channels busy from slot start to the end of the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else if (trk_clear) begin
      slot_busy <= '0;
    end else if (slot_start && work) begin
      slot_busy[slot_channel] <= 1'b1;
    end else if (last_write) begin
      slot_busy[channel] <= 1'b0;
    end
  end

  // Mirror each channel's dump pending bit as it is stored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (trk_clear) begin
      pending <= '0;
    end else if (last_write) begin
      pending[channel] <= store_data[PENDING_BIT];
    end
  end

  assign ch_busy = slot_busy | pending;

  // Serve the loop filter before the host, both after the swap engine
  assign swap_access = loading || writing;
  assign loop_grant = loop_req && !loop_ack && !swap_access && !trk_clear;
  assign host_grant = host_req && !host_ack && !host_read && !swap_access && !loop_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_ack <= 1'b0;
      host_read <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      loop_ack <= loop_grant;
      host_read <= host_grant && !host_write;
      host_ack <= (host_grant && host_write) || host_read;
    end
  end

  // Drive the memory port
  always_comb begin
    sram_enable = swap_access || loop_grant || host_grant;
    if (loading) begin
      sram_write = 1'b0;
      sram_addr = base + {2'b00, count};
      sram_wdata = store_data;
      sram_wmask = '1;
    end else if (writing) begin
      sram_write = 1'b1;
      sram_addr = base + {2'b00, write_index};
      sram_wdata = store_data;
      sram_wmask = '1;
    end else if (loop_grant) begin
      sram_write = 1'b1;
      sram_addr = loop_addr;
      sram_wdata = loop_wdata;
      sram_wmask = loop_wmask;
    end else begin
      sram_write = host_write;
      sram_addr = host_addr;
      sram_wdata = host_wdata;
      sram_wmask = host_wmask;
    end
  end

  sram_1p_64x64 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sram_enable),
    .write       (sram_write),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .wmask       (sram_wmask),
    .rdata       (sram_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask)
  );

  assign host_rdata = sram_rdata;
  assign bist_rdata = sram_rdata;

endmodule
