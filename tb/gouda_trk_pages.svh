// Page reads and record checks

// Read the header and records from the start of the ready page
task automatic page_read(int count, output logic [31:0] words[]);
  spi_read(PAGE_BASE, count, words);
endtask

// Clear PAGE_READY, then read the ready page and decode its header
task automatic page_take(int count, output logic [31:0] words[], output header_t header);
  realtime cleared;
  status_clear(32'(1) << ST_PAGE_READY);
  cleared = $realtime;
  while (irq === 1'b1 && $realtime - cleared < 500.0)
    @(posedge core_clk);
  page_read(count, words);
  header = gouda_ref::header_decode(words);
endtask

// Report what a check found, if anything
task automatic report(string problems, string what);
  if (problems.len() > 0)
    fail({what, ":", problems});
endtask

// Page sequence numbers count up by one
int last_sequence = -1;

task automatic header_sequence_check(header_t header, string when);
  if (last_sequence >= 0 && header.sequence_number != ((last_sequence + 1) % 256))
    fail($sformatf("%s: page sequence %0d follows %0d", when, header.sequence_number, last_sequence));
  last_sequence = header.sequence_number;
endtask

task automatic header_check(header_t header, logic [31:0] expected_mask, string when);
  report(gouda_ref::header_problems(header, expected_mask), {when, " header"});
endtask

task automatic record_basic_check(record_t record, int ch, context_t ctx, logic [31:0] epoch, string when);
  report(gouda_ref::record_basic_problems(record, ctx, epoch), $sformatf("%s, channel %0d record", when, ch));
endtask

// A stored context is one whole state, some whole frames after another
task automatic ctx_whole_check(context_t from, context_t seen, int ch, string when, output longint n);
  n = gouda_ref::ctx_samples(from, seen);
  report(gouda_ref::ctx_whole_problems(from, seen, n), $sformatf("%s, channel %0d context", when, ch));
endtask
