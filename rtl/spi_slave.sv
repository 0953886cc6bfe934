// SPI slave

module spi_slave (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic        req_first,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  output logic        late_toggle
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h0B;
  localparam logic [31:0] LATE_WORD = 32'hDEADDA7A;

  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic        is_write;
  logic        is_read;
  logic        fetch_wanted;
  logic        first_wanted;
  logic [15:0] next_addr;
  logic [31:0] shift_out;
  logic        ack_seen;
  logic        outstanding;
  logic        command_done;
  logic        address_done;
  logic        read_start;
  logic        write_start;
  logic        word_done;
  logic        word_start;
  logic        fetch_event;
  logic        fetch_issue;
  logic [15:0] fetch_addr;
  logic        write_issue;
  logic        write_drop;
  logic        word_late;
  logic [6:0]  bit_count_next;

  // Synchronize the acknowledge toggle
  sync_bit u_ack_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign outstanding = req_toggle ^ ack_seen;

  // Decode the bit position
  // spi_mosi arrives 4 ns before the edge, so it goes only through a load
  // multiplexer into a flop. Everything else is decoded from registered bits,
  // each field one edge after its last bit.
  assign command_done = bit_count == 7'd8;
  assign address_done = bit_count == 7'd24;
  assign read_start = is_read && address_done;
  assign write_start = is_write && address_done;
  assign word_done = is_write && (bit_count == 7'd55 || bit_count == 7'd87);
  assign word_start = is_read && (bit_count == 7'd39 || bit_count == 7'd71);

  // Decide fetches and late words
  assign fetch_event = read_start || word_start || (is_read && fetch_wanted);
  assign fetch_issue = fetch_event && !outstanding;
  assign word_late = word_start && (outstanding || fetch_wanted);

  always_comb begin
    if (read_start) begin
      fetch_addr = shift_in[15:0];
    end else if (word_start && fetch_wanted) begin
      fetch_addr = next_addr + 16'd1;
    end else begin
      fetch_addr = next_addr;
    end
  end

  // Issue or drop a written word
  assign write_issue = word_done && !outstanding;
  assign write_drop = word_done && outstanding;

  // Count bits, wrapping past the header in the data phase
  always_comb begin
    if (is_write && bit_count == 7'd87) begin
      bit_count_next = 7'd56;
    end else if (!is_write && bit_count == 7'd71) begin
      bit_count_next = 7'd40;
    end else begin
      bit_count_next = bit_count + 7'd1;
    end
  end

  // Shift in the host's bits
  // The shift register is left out of the spi_cs_n clear: every field is taken
  // only after all its bits have been shifted in, and a short clear fanout keeps
  // the release within the 4 ns that the port budget leaves before the first edge.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
    end
  end

  // Track the transfer, cleared while spi_cs_n is high
  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count <= '0;
      is_write <= 1'b0;
      is_read <= 1'b0;
      fetch_wanted <= 1'b0;
      first_wanted <= 1'b0;
    end else begin
      bit_count <= bit_count_next;
      if (command_done) begin
        is_write <= shift_in[7:0] == CMD_WRITE;
        is_read <= shift_in[7:0] == CMD_READ;
      end
      if (fetch_event) begin
        fetch_wanted <= outstanding;
        first_wanted <= outstanding && (first_wanted || read_start);
      end
    end
  end

  // Step the word address
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= '0;
    end else if (write_start) begin
      next_addr <= shift_in[15:0];
    end else if (word_done) begin
      next_addr <= next_addr + 16'd1;
    end else if (fetch_issue) begin
      next_addr <= fetch_addr + 16'd1;
    end else if (fetch_event) begin
      next_addr <= fetch_addr;
    end
  end

  // Hold each request until the next one
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_first <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (write_issue) begin
      req_toggle <= ~req_toggle;
      req_write <= 1'b1;
      req_first <= 1'b0;
      req_addr <= next_addr;
      req_wdata <= {shift_in[30:0], spi_mosi};
    end else if (fetch_issue) begin
      req_toggle <= ~req_toggle;
      req_write <= 1'b0;
      req_first <= first_wanted || read_start;
      req_addr <= fetch_addr;
    end
  end

  // Report late words and dropped writes
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      late_toggle <= 1'b0;
    end else if (word_late || write_drop) begin
      late_toggle <= ~late_toggle;
    end
  end

  // Shift out read data
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
    end else if (word_start) begin
      shift_out <= word_late ? LATE_WORD : ack_rdata;
    end else if (bit_count < 7'd39) begin
      shift_out <= '0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

endmodule
