// Report stream sink and checker
module aoa_tb_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rpt_tvalid,
  output logic        rpt_tready,
  input  logic [63:0] rpt_tdata,
  input  logic [1:0]  rpt_tuser,
  input  logic        rpt_tlast
);

  import aoa_bench_pkg::*;

  localparam int MAX_FILE = 8192;
  localparam int PATHS_PER_OCCASION = 512;

  // Expected records by type: {tlast, tdata}
  logic [64:0] expected [4][$];
  int          taken [4];
  logic [67:0] file_words [0:MAX_FILE-1];

  bit checking = 0;
  int ready_percent = 100;

  // Packet in progress
  bit         in_packet = 0;
  logic [1:0] packet_kind = '0;
  logic [3:0] packet_occasion = '0;
  int         packet_count = 0;

  // Beat held while waiting for tready
  bit          waiting = 0;
  logic [66:0] waiting_beat = '0;

  // Set at a packet's first record and cleared by a cycle with tready low, so that only
  // packets offered into a ready receiver are held to consecutive records
  bit ready_throughout = 0;

  // Timing per occasion
  int     occasion_paths [16];
  bit     end_seen [16];
  longint end_cycle [16];
  longint pair_cycle [$];
  logic [3:0] pair_occasion [$];
  int     records = 0;

  initial begin
    rpt_tready = 1'b1;
    clear_progress();
  end

  function automatic void clear_progress();
    for (int kind = 0; kind < 4; kind++) taken[kind] = 0;
    for (int occasion = 0; occasion < 16; occasion++) begin
      occasion_paths[occasion] = 0;
      end_seen[occasion] = 0;
      end_cycle[occasion] = 0;
    end
    pair_cycle.delete();
    pair_occasion.delete();
    in_packet = 0;
    ready_throughout = 0;
    waiting = 0;
  endfunction

  // Drop every expectation
  function automatic void forget();
    for (int kind = 0; kind < 4; kind++) expected[kind].delete();
    clear_progress();
  endfunction

  // Start the expected stream again, after a core reset
  function automatic void restart();
    clear_progress();
  endfunction

  // Append one expectation file, with its occasion numbers moved by offset
  task automatic load(input string path, input int count, input logic [1:0] kind, input int offset);
    logic [63:0] data;
    if (count > MAX_FILE) begin
      fail($sformatf("%s holds %0d records, more than the checker keeps", path, count));
      return;
    end
    if (count == 0) return;
    $readmemh(path, file_words, 0, count - 1);
    for (int index = 0; index < count; index++) begin
      if (file_words[index][66:65] != kind) begin
        fail($sformatf("%s line %0d is not a %s record", path, index + 2, kind_name(kind)));
        return;
      end
      data = file_words[index][63:0];
      data[63:60] = 4'(data[63:60] + offset);
      expected[kind].push_back({file_words[index][64], data});
    end
  endtask

  // Expected records of one occasion, taken out of the queues to be expected again later
  logic [64:0] held [4][$];

  function automatic void hold_occasion(input logic [3:0] occasion);
    logic [64:0] kept [$];
    for (int kind = 0; kind < 4; kind++) begin
      kept.delete();
      held[kind].delete();
      for (int index = 0; index < expected[kind].size(); index++) begin
        if (index >= taken[kind] && expected[kind][index][63:60] == occasion) held[kind].push_back(expected[kind][index]);
        else kept.push_back(expected[kind][index]);
      end
      expected[kind] = kept;
    end
  endfunction

  // Held records first .. first+count-1 of one type, expected next under the given occasion number
  function automatic void expect_held(input logic [1:0] kind, input int first, input int count,
                                      input logic [3:0] occasion);
    logic [64:0] record;
    for (int index = first; index < first + count && index < held[kind].size(); index++) begin
      record = held[kind][index];
      record[63:60] = occasion;
      expected[kind].push_back(record);
    end
  endfunction

  function automatic void expect_record(input logic [1:0] kind, input logic last, input logic [63:0] data);
    expected[kind].push_back({last, data});
  endfunction

  function automatic bit complete();
    for (int kind = 0; kind < 4; kind++) begin
      if (taken[kind] < expected[kind].size()) return 0;
    end
    return 1;
  endfunction

  // Pair packets of one occasion taken so far
  function automatic int pair_packets(input logic [3:0] occasion);
    int count;
    count = 0;
    foreach (pair_occasion[index]) begin
      if (pair_occasion[index] == occasion) count++;
    end
    return count;
  endfunction

  function automatic bit power_complete();
    return taken[1] >= expected[1].size() && taken[2] >= expected[2].size();
  endfunction

  function automatic string progress();
    return $sformatf("PATH %0d/%0d POWER %0d/%0d ERROR %0d/%0d END %0d/%0d",
                     taken[0], expected[0].size(), taken[1], expected[1].size(),
                     taken[2], expected[2].size(), taken[3], expected[3].size());
  endfunction

  function automatic void take(input logic [1:0] kind, input logic last, input logic [63:0] data);
    logic [3:0]  occasion;
    logic [64:0] want;
    occasion = data[63:60];
    records++;

    // framing
    if (!in_packet) begin
      in_packet = 1;
      packet_kind = kind;
      packet_occasion = occasion;
      packet_count = 0;
      ready_throughout = 1;
    end else begin
      if (kind != packet_kind)
        fail($sformatf("%s record inside a %s packet (%0d records in): %s", kind_name(kind), kind_name(packet_kind),
                       packet_count, record_text(kind, last, data)));
      if (occasion != packet_occasion)
        fail($sformatf("occasion changes inside a %s packet: %s", kind_name(packet_kind), record_text(kind, last, data)));
    end
    packet_count++;
    if (last) begin
      if (packet_count != packet_length(packet_kind))
        fail($sformatf("%s packet closed after %0d records, expected %0d: %s", kind_name(packet_kind), packet_count,
                       packet_length(packet_kind), record_text(kind, last, data)));
      in_packet = 0;
    end else if (packet_count >= packet_length(packet_kind)) begin
      fail($sformatf("%s packet not closed after %0d records: %s", kind_name(packet_kind), packet_count,
                     record_text(kind, last, data)));
    end

    // contents against the model, in order within the type
    if (taken[kind] >= expected[kind].size()) begin
      fail($sformatf("unexpected %s record %0d: %s", kind_name(kind), taken[kind], record_text(kind, last, data)));
    end else begin
      want = expected[kind][taken[kind]];
      if (want != {last, data})
        fail($sformatf("%s record %0d mismatch: expected %s, seen %s", kind_name(kind), taken[kind],
                       record_text(kind, want[64], want[63:0]), record_text(kind, last, data)));
    end
    taken[kind]++;

    // pair packets and the end of each occasion
    if (kind == 2'd0) begin
      occasion_paths[occasion]++;
      if (last) begin
        pair_cycle.push_back(aoa_tb.cycle);
        pair_occasion.push_back(occasion);
      end
    end
    if (kind == 2'd3) begin
      if (occasion_paths[occasion] != PATHS_PER_OCCASION)
        fail($sformatf("END of occasion %0d after %0d of its path records, expected %0d", occasion,
                       occasion_paths[occasion], PATHS_PER_OCCASION));
      occasion_paths[occasion] = 0;
      end_seen[occasion] = 1;
      end_cycle[occasion] = aoa_tb.cycle;
    end
  endfunction

  // Worst interval between consecutive pair packets of one occasion
  function automatic longint worst_pair_interval(input logic [3:0] occasion);
    longint worst;
    longint previous;
    worst = 0;
    previous = -1;
    for (int index = 0; index < pair_cycle.size(); index++) begin
      if (pair_occasion[index] == occasion) begin
        if (previous >= 0 && pair_cycle[index] - previous > worst) worst = pair_cycle[index] - previous;
        previous = pair_cycle[index];
      end
    end
    return worst;
  endfunction

  function automatic longint shortest_pair_interval(input logic [3:0] occasion);
    longint shortest;
    longint previous;
    shortest = -1;
    previous = -1;
    for (int index = 0; index < pair_cycle.size(); index++) begin
      if (pair_occasion[index] == occasion) begin
        if (previous >= 0 && (shortest < 0 || pair_cycle[index] - previous < shortest))
          shortest = pair_cycle[index] - previous;
        previous = pair_cycle[index];
      end
    end
    return shortest;
  endfunction

  // Handshakes, stability and reset
  always @(posedge clk) begin
    if (!rst_n) begin
      if (checking && rpt_tvalid) fail("rpt_tvalid high while rst_n is low");
      waiting = 0;
      in_packet = 0;
      ready_throughout = 0;
    end else if (checking) begin
      // A packet's records follow each other on consecutive cycles while tready is high
      if (!rpt_tready) ready_throughout = 0;
      if (in_packet && ready_throughout && !rpt_tvalid) begin
        fail($sformatf("no record in the cycle after record %0d of a %s packet of occasion %0d, with rpt_tready high",
                       packet_count, kind_name(packet_kind), packet_occasion));
        ready_throughout = 0;
      end
      if (waiting) begin
        if (!rpt_tvalid)
          fail($sformatf("rpt_tvalid fell before tready while holding %s",
                         record_text(waiting_beat[66:65], waiting_beat[64], waiting_beat[63:0])));
        else if ({rpt_tuser, rpt_tlast, rpt_tdata} != waiting_beat)
          fail($sformatf("report beat changed while waiting for tready: held %s, now %s",
                         record_text(waiting_beat[66:65], waiting_beat[64], waiting_beat[63:0]),
                         record_text(rpt_tuser, rpt_tlast, rpt_tdata)));
      end
      if (rpt_tvalid && rpt_tready) take(rpt_tuser, rpt_tlast, rpt_tdata);
      waiting = rpt_tvalid && !rpt_tready;
      waiting_beat = {rpt_tuser, rpt_tlast, rpt_tdata};
    end
    rpt_tready <= (ready_percent >= 100) || (ready_percent > 0 && $urandom_range(99) < ready_percent);
  end

endmodule
