// Reference-model scenarios: host ops and sample lines

localparam int OPS_MAX = 4096;

localparam logic [7:0] OP_WRITE    = 8'h01;
localparam logic [7:0] OP_READ     = 8'h02;
localparam logic [7:0] OP_WAIT_IRQ = 8'h03;
localparam logic [7:0] OP_SYNC     = 8'h04;
localparam logic [7:0] OP_END      = 8'h05;
localparam logic [7:0] OP_NONE     = 8'hFF;
localparam logic [31:0] NO_LINE    = 32'hFFFF_FFFF;

string        cases_dir = "tests/cases";
logic [159:0] host_ops [OPS_MAX];

// Time at which a sample line starts, counted from the edge that registered line 0
function automatic realtime line_time(logic [31:0] line);
  return stream_base_time + real'(line) * smp_period_ns;
endfunction

// Line of the scenario that the bench is in now
function automatic longint line_now();
  return smp_edge - stream_base;
endfunction

// Lane count that a vector file was written for, from its second comment line
task automatic scenario_lanes(string path, output int found);
  int    file;
  string text;
  int    position;
  found = -1;
  file = $fopen(path, "r");
  if (file == 0)
    return;
  for (int line = 0; line < 3; line++) begin
    if ($fgets(text, file) == 0)
      break;
    for (position = 0; position + 8 < text.len(); position++)
      if (text.substr(position, position + 7) == "LANES = ")
        found = text.substr(position + 8, position + 8).atoi();
  end
  $fclose(file);
endtask

// Load the samples and host ops of a scenario
task automatic scenario_load(string name, output int op_count);
  string host_path = {cases_dir, "/", name, ".host.hex"};
  string sample_path = {cases_dir, "/", name, ".samples.hex"};
  int    file_lanes;

  scenario_lanes(host_path, file_lanes);
  if (file_lanes != lanes)
    fail($sformatf("%s was written for LANES = %0d, the chip has %0d", host_path, file_lanes, lanes));
  foreach (host_ops[i])
    host_ops[i] = {OP_NONE, 152'h0};
  foreach (stream_lines[i])
    stream_lines[i] = 9'h100;
  $readmemh(host_path, host_ops);
  $readmemh(sample_path, stream_lines);

  op_count = 0;
  while (op_count < OPS_MAX && host_ops[op_count][159:152] != OP_NONE)
    op_count++;
  stream_length = 0;
  while (stream_length < STREAM_MAX && !stream_lines[stream_length][8])
    stream_length++;
  note($sformatf("%0d host ops and %0d sample lines from %s", op_count, stream_length, cases_dir));
  if (op_count == 0 || stream_length == 0)
    fail($sformatf("scenario %s has no ops or no samples", name));
endtask

// Time of the 32nd data bit of each word, from the start of the transfer
function automatic real word_done_ns(logic [7:0] op, int word);
  return spi_edge_ns((op == OP_READ ? 40 : 24) + 32 * (word + 1));
endfunction

// Run one SPI transfer of consecutive ops, inside the line windows of its words
task automatic scenario_transfer(int first, int count, bit synced, string name);
  logic [7:0]  op = host_ops[first][159:152];
  logic [15:0] address = host_ops[first][143:128];
  realtime     start = $realtime;
  logic [31:0] words[];

  // Start as early as the low lines allow
  if (synced) begin
    for (int k = 0; k < count; k++)
      if (line_time(host_ops[first + k][63:32]) - word_done_ns(op, k) > start)
        start = line_time(host_ops[first + k][63:32]) - word_done_ns(op, k);
    for (int k = 0; k < count; k++)
      if (host_ops[first + k][31:0] != NO_LINE && start + word_done_ns(op, k) >= line_time(host_ops[first + k][31:0] + 1))
        fail($sformatf("%s op %0d: word %0d completes at line %0d, after its high line %0d",
                       name, first + k, k, longint'((start + word_done_ns(op, k) - stream_base_time) / smp_period_ns),
                       host_ops[first + k][31:0]));
    wait_until(start);
  end

  // Write, or read and compare under the mask
  if (op == OP_WRITE) begin
    words = new[count];
    foreach (words[k]) begin
      words[k] = host_ops[first + k][127:96];
      if (address + 16'(k) == REG_EPOCH_LEN)
        epoch_spacing = words[k][23:0] < 24'd1024 ? 1024 : int'(words[k][23:0]);
      if (address + 16'(k) == REG_CTRL && words[k][0])
        tmark_allowed = 1'b1;
    end
    spi_write(address, words);
  end else begin
    spi_read(address, count, words);
    foreach (words[k])
      if (((words[k] ^ host_ops[first + k][127:96]) & host_ops[first + k][95:64]) != 0)
        fail($sformatf("%s op %0d: %04h read %08h, expected %08h under mask %08h", name, first + k,
                       address + 16'(k), words[k], host_ops[first + k][127:96], host_ops[first + k][95:64]));
  end
endtask

// Interpret the host ops of a scenario against its sample stream
task automatic run_scenario(string name);
  int  op_count;
  int  index;
  int  last;
  bit  synced;
  logic [159:0] op;

  scenario_load(name, op_count);
  smp_source = SOURCE_FILE;
  align_pending = 1'b1;
  synced = 1'b0;
  index = 0;
  while (index < op_count && errors < 25) begin
    op = host_ops[index];
    case (op[159:152])
      OP_WRITE, OP_READ: begin
        last = index + 1;
        while (last < op_count && host_ops[last][144] && host_ops[last][159:152] == op[159:152])
          last++;
        scenario_transfer(index, last - index, synced, name);
        index = last;
      end
      OP_WAIT_IRQ: begin
        while (irq !== 1'b1) begin
          @(posedge core_clk);
          if (op[31:0] != NO_LINE && $realtime >= line_time(op[31:0] + 1)) begin
            fail($sformatf("%s op %0d: no irq by line %0d", name, index, op[31:0]));
            break;
          end
        end
        index++;
      end
      OP_SYNC: begin
        wait_aligned();
        synced = 1'b1;
        note("line 0 found at the first tmark");
        index++;
      end
      OP_END: begin
        wait_until(line_time(op[63:32]));
        note($sformatf("scenario ends at line %0d", op[63:32]));
        return;
      end
      default: begin
        fail($sformatf("%s op %0d: unknown op %02h", name, index, op[159:152]));
        return;
      end
    endcase
  end
  fail($sformatf("%s has no end op", name));
endtask
