// Measurement pages

module meas_pages (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trk_clear,
  input  logic        page_write,
  input  logic [7:0]  page_addr,
  input  logic [31:0] page_wdata,
  output logic        page_write_ready,
  input  logic        page_flip,
  input  logic        read_req,
  input  logic        read_first,
  input  logic [7:0]  read_addr,
  output logic        read_ack,
  output logic [31:0] read_data,
  output logic        page_overwritten,
  input  logic [1:0]  bist_en,
  input  logic [1:0]  bist_enable,
  input  logic [1:0]  bist_write,
  input  logic [15:0] bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  output logic [63:0] bist_rdata
);

  logic        active_page;
  logic        held_page;
  logic        hold_valid;
  logic        read_pending;
  logic        read_page;
  logic [7:0]  read_word;
  logic        write_accept;
  logic        read_issue;
  logic [1:0]  read_stage;
  logic [1:0]  read_stage_page;
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_addr [2];
  logic [31:0] sram_rdata [2];

  // Accept loop-filter writes unless the active page is under BIST
  assign page_write_ready = !bist_en[active_page];
  assign write_accept = page_write && page_write_ready;

  // Hold the ready page for a read transfer
  // The page of the first read is taken before a flip in the same cycle, so a
  // transfer keeps the page that was ready when its address arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_page <= 1'b0;
      held_page <= 1'b1;
      hold_valid <= 1'b0;
    end else if (trk_clear) begin
      active_page <= 1'b0;
      held_page <= 1'b1;
      hold_valid <= 1'b0;
    end else begin
      if (page_flip) begin
        active_page <= ~active_page;
      end
      if (read_req && read_first) begin
        held_page <= ~active_page;
        hold_valid <= 1'b1;
      end
    end
  end

  // Queue one read, behind a write to the same page
  assign read_issue = read_pending && !(write_accept && active_page == read_page);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_page <= 1'b0;
      read_word <= '0;
    end else if (read_req) begin
      read_pending <= 1'b1;
      read_page <= read_first ? ~active_page : held_page;
      read_word <= read_addr;
    end else if (read_issue) begin
      read_pending <= 1'b0;
    end
  end

  // Track reads through the SRAM and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_stage_page <= '0;
    end else begin
      read_stage <= {read_stage[0], read_issue};
      read_stage_page <= {read_stage_page[0], read_page};
    end
  end

  assign read_ack = read_stage[1];
  assign read_data = sram_rdata[read_stage_page[1]];

  // Report a write into the held page
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_overwritten <= 1'b0;
    end else begin
      page_overwritten <= write_accept && hold_valid && active_page == held_page;
    end
  end

  // Drive both SRAMs
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sram_write[p] = write_accept && active_page == 1'(p);
      sram_enable[p] = sram_write[p] || (read_issue && read_page == 1'(p));
      sram_addr[p] = sram_write[p] ? page_addr : read_word;
    end
  end

  sram_1p_256x32 u_page0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sram_enable[0]),
    .write       (sram_write[0]),
    .addr        (sram_addr[0]),
    .wdata       (page_wdata),
    .wmask       ({32{1'b1}}),
    .rdata       (sram_rdata[0]),
    .bist_en     (bist_en[0]),
    .bist_enable (bist_enable[0]),
    .bist_write  (bist_write[0]),
    .bist_addr   (bist_addr[7:0]),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_wmask  (bist_wmask[31:0])
  );

  sram_1p_256x32 u_page1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sram_enable[1]),
    .write       (sram_write[1]),
    .addr        (sram_addr[1]),
    .wdata       (page_wdata),
    .wmask       ({32{1'b1}}),
    .rdata       (sram_rdata[1]),
    .bist_en     (bist_en[1]),
    .bist_enable (bist_enable[1]),
    .bist_write  (bist_write[1]),
    .bist_addr   (bist_addr[15:8]),
    .bist_wdata  (bist_wdata[63:32]),
    .bist_wmask  (bist_wmask[63:32])
  );

  assign bist_rdata = {sram_rdata[1], sram_rdata[0]};

endmodule
