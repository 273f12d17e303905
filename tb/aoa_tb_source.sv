// Estimate stream source
module aoa_tb_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        est_valid,
  output logic        est_first,
  output logic        est_last,
  output logic [63:0] est_data,
  input  logic        est_ready
);

  import aoa_bench_pkg::*;

  localparam int MAX_BEATS = 16384;

  logic [67:0] beats [0:MAX_BEATS-1];
  int          beat_count = 0;

  // Progress, read by the tests
  int     accepted = 0;
  int     firsts_accepted = 0;
  int     mark_index = -1;
  longint mark_cycle = 0;
  longint longest_stall = 0;
  longint stall = 0;
  int     idle_percent = 0;
  bit     sending = 0;

  // est_ready inside an occasion, from its est_first beat to its last beat
  bit     ready_checks = 0;
  int     occasion_beats = 2048;
  int     ready_allowance = 0;
  int     occasion_taken = 0;
  longint ready_low = 0;
  longint longest_ready_low = 0;
  longint occasion_first [$];
  longint occasion_last [$];

  initial begin
    est_valid = 1'b0;
    est_first = 1'b0;
    est_last = 1'b0;
    est_data = '0;
  end

  task automatic load(input string path, input int count);
    if (count > MAX_BEATS) begin
      fail($sformatf("%s holds %0d beats, more than the source keeps", path, count));
      return;
    end
    for (int index = 0; index < MAX_BEATS; index++) beats[index] = '0;
    if (count > 0) $readmemh(path, beats, 0, count - 1);
    beat_count = count;
    accepted = 0;
    firsts_accepted = 0;
  endtask

  // Offers beats first .. first+count-1 in order and holds each until it is taken. Inputs change
  // on the falling edge with blocking assignments, because this simulator lets a non-blocking
  // drive from a task that waits on the rising edge reach the design's flops on that same edge.
  task automatic send(input int first, input int count);
    int index;
    index = first;
    sending = 1;
    @(negedge clk);
    while (index < first + count) begin
      if (idle_percent > 0 && $urandom_range(99) < idle_percent) begin
        est_valid = 1'b0;
        @(negedge clk);
        continue;
      end
      est_valid = 1'b1;
      est_first = beats[index][65];
      est_last = beats[index][64];
      est_data = beats[index][63:0];
      do @(posedge clk); while (!est_ready);
      accepted++;
      if (beats[index][65]) firsts_accepted++;
      if (index == mark_index) mark_cycle = aoa_tb.cycle;
      index++;
      @(negedge clk);
    end
    est_valid = 1'b0;
    est_first = 1'b0;
    est_last = 1'b0;
    sending = 0;
  endtask

  // Random beats with no framing, for a random start state
  task automatic junk(input int cycles, input bit allow_first);
    repeat (cycles) begin
      @(negedge clk);
      est_valid = 1'($urandom);
      est_first = allow_first && ($urandom_range(63) == 0);
      est_last = ($urandom_range(15) == 0);
      est_data = {$urandom, $urandom};
    end
    @(negedge clk);
    est_valid = 1'b0;
    est_first = 1'b0;
    est_last = 1'b0;
  endtask

  // Within an occasion est_ready may fall only for a framing error or behind a report
  // packet, and the tests that enable this check send no framing error
  always @(posedge clk) begin
    if (!rst_n) begin
      occasion_taken = 0;
      ready_low = 0;
    end else begin
      if (occasion_taken > 0 && !est_ready) begin
        ready_low = ready_low + 1;
        if (ready_low > longest_ready_low) longest_ready_low = ready_low;
        if (ready_checks && ready_low == ready_allowance + 1)
          fail($sformatf("est_ready low for more than %0d cycles inside an occasion, ahead of its beat %0d (symbol %0d, beat %0d)",
                         ready_allowance, occasion_taken, occasion_taken / 64, occasion_taken % 64));
      end else begin
        ready_low = 0;
      end
      if (est_valid && est_ready) begin
        if (est_first) begin
          occasion_taken = 0;
          occasion_first.push_back(aoa_tb.cycle);
        end
        if (est_first || occasion_taken > 0) occasion_taken++;
        if (occasion_taken == occasion_beats) begin
          occasion_taken = 0;
          occasion_last.push_back(aoa_tb.cycle);
        end
      end
    end
  end

  // Longest wait of an offered beat while the core is out of reset
  always @(posedge clk) begin
    if (rst_n && est_valid && !est_ready) begin
      stall = stall + 1;
      if (stall > longest_stall) longest_stall = stall;
    end else begin
      stall = 0;
    end
  end

endmodule
