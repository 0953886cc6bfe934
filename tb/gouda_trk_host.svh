// SPI host for the Gouda-TRK testbench

// Host timing in ns
localparam real SPI_PERIOD_NS = 40.0;
localparam real SPI_LAUNCH_NS = 8.0;
localparam real SPI_GAP_NS    = 80.0;
localparam int  SPI_MAX_WORDS = 512;

// One transfer: header bits, dummy bits, data words, and where spi_cs_n cuts it
logic [63:0] spi_head = '0;
int          spi_head_bits = 0;
int          spi_dummy_bits = 0;
int          spi_word_count = 0;
int          spi_cut_bits = -1;
real         spi_gap_ns = SPI_GAP_NS;
logic [31:0] spi_tx [SPI_MAX_WORDS];
logic [31:0] spi_rx [SPI_MAX_WORDS];
logic [15:0] spi_dummy_seen = '0;
int          spi_request = 0;
int          spi_served = 0;
int          spi_transfers = 0;

// Shift the bits of one transfer: MOSI is launched after the falling edge, MISO sampled at the rising one
initial begin : spi_server
  int  sent;
  logic miso;
  forever begin
    wait (spi_request != spi_served);
    spi_cs_n = 1'b0;
    spi_transfers++;
    sent = 0;
    for (int bit_index = 0; bit_index < spi_head_bits + spi_dummy_bits + 32 * spi_word_count; bit_index++) begin
      if (spi_cut_bits >= 0 && sent >= spi_cut_bits)
        break;
      if (bit_index < spi_head_bits)
        spi_mosi = spi_head[63 - bit_index];
      else if (bit_index < spi_head_bits + spi_dummy_bits)
        spi_mosi = 1'b0;
      else
        spi_mosi = spi_tx[(bit_index - spi_head_bits - spi_dummy_bits) / 32][31 - (bit_index - spi_head_bits - spi_dummy_bits) % 32];
      #(SPI_PERIOD_NS / 2.0 - SPI_LAUNCH_NS);
      miso = spi_miso;
      spi_sck = 1'b1;
      if (bit_index >= spi_head_bits && bit_index < spi_head_bits + spi_dummy_bits)
        spi_dummy_seen[spi_head_bits + spi_dummy_bits - 1 - bit_index] = miso;
      else if (bit_index >= spi_head_bits + spi_dummy_bits)
        spi_rx[(bit_index - spi_head_bits - spi_dummy_bits) / 32][31 - (bit_index - spi_head_bits - spi_dummy_bits) % 32] = miso;
      #(SPI_PERIOD_NS / 2.0);
      spi_sck = 1'b0;
      #(SPI_LAUNCH_NS);
      sent++;
    end

    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap_ns);
    spi_served = spi_request;
  end
end

// Hand a transfer to the host and wait for it
task automatic spi_run(logic [63:0] head, int head_bits, int dummy_bits, int word_count, int cut_bits, real gap_ns);
  spi_head = head;
  spi_head_bits = head_bits;
  spi_dummy_bits = dummy_bits;
  spi_word_count = word_count;
  spi_cut_bits = cut_bits;
  spi_gap_ns = gap_ns;
  spi_request++;
  wait (spi_served == spi_request);
endtask

// Write a burst of words at consecutive addresses
task automatic spi_write(input logic [15:0] address, input logic [31:0] words[]);
  foreach (words[i])
    spi_tx[i] = words[i];
  spi_run({CMD_WRITE, address, 40'h0}, 24, 0, words.size(), -1, SPI_GAP_NS);
endtask

// Read a burst of words at consecutive addresses
task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] words[]);
  spi_run({CMD_READ, address, 40'h0}, 24, 16, count, -1, SPI_GAP_NS);
  if (spi_dummy_seen !== 16'h0)
    fail($sformatf("spi_miso was %04h during the dummy bits, not 0", spi_dummy_seen));
  words = new[count];
  foreach (words[i]) begin
    words[i] = spi_rx[i];
    if (words[i] === LATE_WORD)
      fail($sformatf("read of %04h returned the late word", address + 16'(i)));
  end
endtask

// Any transfer cut by spi_cs_n after a number of bits, then idle for one SPI period
task automatic spi_cut(logic [63:0] head, int head_bits, int dummy_bits, int word_count, int cut_bits);
  spi_run(head, head_bits, dummy_bits, word_count, cut_bits, SPI_PERIOD_NS);
endtask

// Single register access
task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
  spi_tx[0] = value;
  spi_run({CMD_WRITE, address, 40'h0}, 24, 0, 1, -1, SPI_GAP_NS);
endtask

task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
  spi_run({CMD_READ, address, 40'h0}, 24, 16, 1, -1, SPI_GAP_NS);
  value = spi_rx[0];
  if (spi_dummy_seen !== 16'h0)
    fail($sformatf("spi_miso was %04h during the dummy bits, not 0", spi_dummy_seen));
  if (value === LATE_WORD)
    fail($sformatf("read of %04h returned the late word", address));
endtask

// Compare a register's fields with an expected value
task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
  logic [31:0] value;
  reg_read(address, value);
  if ((value & mask) !== (expected & mask))
    fail($sformatf("%s (%04h) read %08h, expected %08h under mask %08h", name, address, value, expected, mask));
endtask

// Poll a register until its masked bits match, within a time limit
task automatic reg_wait(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                        input real limit_ns, input string name, output logic [31:0] value);
  realtime start;
  start = $realtime;
  forever begin
    reg_read(address, value);
    if ((value & mask) === (expected & mask))
      return;
    if ($realtime - start > limit_ns) begin
      fail($sformatf("%s: %04h still %08h after %0.0f ns, waiting for %08h under %08h",
                     name, address, value, limit_ns, expected, mask));
      return;
    end
  end
endtask

// Clear STATUS bits, which are write-one-to-clear
task automatic status_clear(input logic [31:0] bits);
  reg_write(REG_STATUS, bits);
endtask

// In test mode the SPI logic runs on core_clk, so this host shifts one bit a core cycle.
// MOSI changes and MISO is sampled at the falling edge before the rising edge that takes the bit.
task automatic spi_core_burst(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data[],
                              output logic [31:0] read_data[]);
  int dummy_bits = command == CMD_READ ? 16 : 0;
  int data_first = 24 + dummy_bits;
  int bits = data_first + 32 * data.size();
  logic [23:0] head = {command, address};
  read_data = new[data.size()];
  foreach (read_data[i])
    read_data[i] = '0;
  @(negedge core_clk);
  spi_cs_n = 1'b0;
  for (int k = 0; k < bits; k++) begin
    if (k < 24)
      spi_mosi = head[23 - k];
    else if (k < data_first)
      spi_mosi = 1'b0;
    else begin
      spi_mosi = data[(k - data_first) / 32][31 - (k - data_first) % 32];
      read_data[(k - data_first) / 32][31 - (k - data_first) % 32] = spi_miso;
    end
    @(posedge core_clk);
    @(negedge core_clk);
  end
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  repeat (4) @(negedge core_clk);
endtask

task automatic spi_core_clocked(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
  logic [31:0] words[];
  logic [31:0] seen[];
  words = new[1];
  words[0] = data;
  spi_core_burst(command, address, words, seen);
  read_data = seen[0];
endtask
