// Top-level testbench of dursley_aoa; +test=NAME selects the run
module aoa_tb;

  import aoa_pkg::*;
  import aoa_bench_pkg::*;

  // Clocks
  real core_period = 1.0;
  // 8.008 ns rather than 8: the ring edges walk over the core cycle by 8 ps a period and never
  // meet a core edge
  real ring_period = 8.008;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37ns);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period * 0.5ns);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [3:0]  node_id = 4'h5;
  logic [15:0] scan_out;
  logic        est_valid;
  logic        est_first;
  logic        est_last;
  logic [63:0] est_data;
  logic        est_ready;
  logic        rpt_tvalid;
  logic        rpt_tready;
  logic [63:0] rpt_tdata;
  logic [1:0]  rpt_tuser;
  logic        rpt_tlast;
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  dursley_aoa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .est_valid      (est_valid),
    .est_first      (est_first),
    .est_last       (est_last),
    .est_data       (est_data),
    .est_ready      (est_ready),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tready     (rpt_tready),
    .rpt_tdata      (rpt_tdata),
    .rpt_tuser      (rpt_tuser),
    .rpt_tlast      (rpt_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (node_id)
  );

  aoa_tb_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .est_valid (est_valid),
    .est_first (est_first),
    .est_last  (est_last),
    .est_data  (est_data),
    .est_ready (est_ready)
  );

  aoa_tb_report u_report (
    .clk        (clk),
    .rst_n      (rst_n),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tuser  (rpt_tuser),
    .rpt_tlast  (rpt_tlast)
  );

  aoa_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // No transfer while the core is in reset, from the first instant
  bit reset_checks = 0;

  always @(negedge rst_n) begin
    #(1ps);
    if (reset_checks && (est_ready || rpt_tvalid))
      fail($sformatf("1 ps after rst_n fell: est_ready %0d rpt_tvalid %0d", est_ready, rpt_tvalid));
  end

  always @(negedge clk) begin
    if (reset_checks && !rst_n && (est_ready || rpt_tvalid))
      fail($sformatf("rst_n low: est_ready %0d rpt_tvalid %0d", est_ready, rpt_tvalid));
  end

  // Case files
  logic [31:0] case_config [0:31];
  logic [55:0] dict_words [0:4095];
  logic [55:0] ratio_words [0:31];
  logic [55:0] dict2_words [0:4095];
  logic [55:0] ratio2_words [0:31];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing case file %s", path));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // One case, its expected records appended with their occasion numbers moved by offset
  task automatic load_case(input string name, input int offset, input bit append);
    string folder;
    string files [8];
    folder = {"tests/cases/", name, "/"};
    files = '{"config.hex", "dict.hex", "ratio.hex", "est.hex",
              "expect_path.hex", "expect_power.hex", "expect_error.hex", "expect_end.hex"};
    foreach (files[index]) begin
      if (!file_exists({folder, files[index]})) return;
    end
    for (int index = 0; index < 32; index++) case_config[index] = '0;
    $readmemh({folder, "config.hex"}, case_config);
    if (case_config[8] != 4096 || case_config[9] != 32)
      fail($sformatf("case %s: %0d dictionary and %0d ratio writes, expected 4096 and 32", name,
                     case_config[8], case_config[9]));
    $readmemh({folder, "dict.hex"}, dict_words);
    $readmemh({folder, "ratio.hex"}, ratio_words);
    u_source.load({folder, "est.hex"}, case_config[3]);
    if (!append) u_report.forget();
    u_report.load({folder, "expect_path.hex"}, case_config[4], REC_PATH, offset);
    u_report.load({folder, "expect_power.hex"}, case_config[5], REC_POWER, offset);
    u_report.load({folder, "expect_error.hex"}, case_config[6], REC_ERROR, offset);
    u_report.load({folder, "expect_end.hex"}, case_config[7], REC_END, offset);
    $display("case %s: %0d beats, %0d path, %0d power, %0d error, %0d end records", name, case_config[3],
             case_config[4], case_config[5], case_config[6], case_config[7]);
  endtask

  task automatic load_second_tables(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "dict2.hex"}) || !file_exists({folder, "ratio2.hex"})) return;
    $readmemh({folder, "dict2.hex"}, dict2_words);
    $readmemh({folder, "ratio2.hex"}, ratio2_words);
  endtask

  function automatic logic [31:0] case_control();
    return control_value(case_config[0], case_config[1], 0);
  endfunction

  // Position of a dictionary write in dict.hex
  function automatic int dict_index(input int group, input int atom, input int word, input int half);
    return ((group * 128 + atom) * 8 + word) * 2 + half;
  endfunction

  // Resets, each held for the specification's minimum of 6 ring_clk periods
  localparam logic [31:0] FIRST_THRESHOLD = 32'h00000A5A;
  localparam int FIRST_NONE = 0;
  localparam int FIRST_NODE_READ = 1;
  localparam int FIRST_CORE_WRITE = 2;

  ring_packet_t first_answer;
  bit           first_answered = 0;

  task automatic pulse_reset(input bit core, input bit ring, input int first_access);
    int tag;
    first_answered = 0;
    if (core) begin
      reset_checks = 1;
      u_report.checking = 1;
      rst_n = 1'b0;
      u_report.restart();
    end
    if (ring) begin
      u_ring.checking = 1;
      ring_rst_n = 1'b0;
    end

    // the access goes out on the last ring edge of the reset, so the node samples it on the
    // first edge after release
    #(5.0 * ring_period * 1ns + 1ps);
    if (first_access == FIRST_NODE_READ) u_ring.submit(u_ring.make(CMD_READ, ADDR_NODE_ID, 32'h0), 1, tag);
    if (first_access == FIRST_CORE_WRITE) u_ring.submit(u_ring.make(CMD_WRITE, ADDR_THRESHOLD, FIRST_THRESHOLD), 1, tag);
    if (first_access != FIRST_NONE) begin
      fork
        begin
          automatic int pending = tag;
          u_ring.collect(pending, first_answer);
          first_answered = 1;
        end
      join_none
    end
    #(ring_period * 1ns - 1ps);
    if (core) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    #(0.23ns);
    pulse_reset(1, 1, FIRST_NONE);
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic wait_ring_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_cycles(input longint count);
    #(count * core_period * 1ns);
  endtask

  // The CORE_WAS_RESET procedure: clear it, load, and load again while it reads back set
  int tables_attempts = 0;

  task automatic load_tables(input bit dictionary, input bit second, input logic [31:0] control,
                             input logic [31:0] threshold);
    logic [31:0] status;
    tables_attempts = 0;
    do begin
      tables_attempts++;
      u_ring.clear_core_was_reset();
      u_ring.write_ok(ADDR_CONTROL, control);
      u_ring.write_ok(ADDR_THRESHOLD, threshold);
      u_ring.bulk_clear();
      if (dictionary) begin
        for (int index = 0; index < 4096; index++) u_ring.bulk_add(second ? dict2_words[index] : dict_words[index]);
      end
      for (int index = 0; index < 32; index++) u_ring.bulk_add(second ? ratio2_words[index] : ratio_words[index]);
      u_ring.bulk_run();
      u_ring.read_node(ADDR_NODE_STATUS, status);
      if (status[STATUS_CORE_WAS_RESET]) $display("note: CORE_WAS_RESET set after loading the tables, loading them again");
    end while (status[STATUS_CORE_WAS_RESET] && tables_attempts < 4);
    if (status[STATUS_CORE_WAS_RESET]) fail("CORE_WAS_RESET still set after four table loads");

    // the FIFO keeps order, so these reads also wait for every write above
    u_ring.core_read_expect(ADDR_CONTROL, control);
    u_ring.core_read_expect(ADDR_THRESHOLD, threshold);
  endtask

  task automatic wait_bulk(input int acked);
    while (u_ring.bulk_acked < acked) @(negedge ring_clk);
  endtask

  // Every expected record, then a quiet stretch in which nothing more may arrive
  task automatic wait_records();
    while (!u_report.complete()) wait_cycles(500);
    wait_cycles(4000);
    if (!u_report.complete()) fail($sformatf("records missing: %s", u_report.progress()));
  endtask

  // Enough of the stream for runs that need not see every pair: every power and error record,
  // and the first pairs of one occasion
  task automatic wait_partial(input int occasion, input int pairs);
    while (!(u_report.power_complete() && u_report.pair_packets(4'(occasion)) >= pairs)) wait_cycles(500);
    $display("checked %s; later records are not waited for", u_report.progress());
  endtask

  task automatic check_idle();
    logic [31:0] status;
    u_ring.read_node(ADDR_NODE_STATUS, status);
    if (status[STATUS_SOLVE_ACTIVE]) fail("solve still active after the last record");
  endtask

  task automatic run_case(input string name);
    reset_both();
    load_case(name, 0, 0);
    load_tables(1, 0, case_control(), case_config[2]);
    u_source.send(0, case_config[3]);
    wait_records();
    check_idle();
  endtask

  task automatic read_back_dict(input int first, input int count, input bit second);
    logic [55:0] word;
    for (int index = first; index < first + count; index++) begin
      if (index >= 0 && index < 4096) begin
        word = second ? dict2_words[index] : dict_words[index];
        u_ring.core_read_expect(word[55:32], word[31:0]);
      end
    end
  endtask

  task automatic read_back_ratio(input bit second);
    logic [55:0] word;
    for (int index = 0; index < 32; index++) begin
      word = second ? ratio2_words[index] : ratio_words[index];
      u_ring.core_read_expect(word[55:32], word[31:0], 32'h0000FFFF);
    end
  endtask

  // A dictionary word, both halves sent again until both are acknowledged
  task automatic write_pair(input logic [55:0] low, input logic [55:0] high);
    ring_packet_t answer;
    int           attempts;
    attempts = 0;
    do begin
      attempts++;
      u_ring.access(CMD_WRITE, low[55:32], low[31:0], answer);
      if (answer.command != CMD_WRITE_ACK) continue;
      u_ring.access(CMD_WRITE, high[55:32], high[31:0], answer);
    end while (answer.command != CMD_WRITE_ACK && attempts < 100000);
    if (answer.command != CMD_WRITE_ACK) fail($sformatf("dictionary word %06h never accepted", low[55:32]));
  endtask

  // Reset edge stepped over every core cycle of a ring request's trip to the core and back
  task automatic step_sweep(input bit core, input bit ring, input int steps);
    localparam logic [31:0] CONTROL_STEP = 32'h00000005;
    ring_packet_t write_answer;
    ring_packet_t read_answer;
    logic [31:0]  status;
    logic [31:0]  data;
    logic [31:0]  previous;
    logic [31:0]  value;
    bit           error;
    int           write_tag;
    int           read_tag;
    realtime      target;
    previous = '0;
    for (int step = 0; step < steps; step++) begin
      value = 32'h00010000 + step;
      u_ring.clear_core_was_reset();
      u_ring.write_ok(ADDR_CONTROL, CONTROL_STEP);
      if (!core) begin
        u_ring.core_read(ADDR_THRESHOLD, previous, error);
        if (error) fail("THRESHOLD read reports an error");
      end

      // a THRESHOLD write and a CONTROL read in consecutive ring slots
      u_ring.submit(u_ring.make(CMD_WRITE, ADDR_THRESHOLD, value), 0, write_tag);
      u_ring.submit(u_ring.make(CMD_WRITE, ADDR_READ_ADDR, {8'h0, ADDR_CONTROL}), 0, read_tag);
      while (!u_ring.drive_times.exists(write_tag)) @(negedge ring_clk);
      target = u_ring.drive_times[write_tag] + ring_period * 1ns + (step + 0.3) * core_period * 1ns;
      if (target > $realtime) #(target - $realtime);
      pulse_reset(core, ring, FIRST_NONE);
      u_ring.collect(write_tag, write_answer);
      u_ring.collect(read_tag, read_answer);
      wait_ring_edges(12);

      if (!(write_answer.command == CMD_WRITE_ACK || (ring && write_answer.command == CMD_NONE)))
        fail($sformatf("step %0d: THRESHOLD write before the reset answered %0d", step, write_answer.command));
      u_ring.read_node(ADDR_NODE_STATUS, status);
      if (!status[STATUS_CORE_WAS_RESET]) fail($sformatf("step %0d: CORE_WAS_RESET not set after the reset", step));
      if (status[STATUS_READ_ERROR]) fail($sformatf("step %0d: read error after the reset", step));
      if (ring && status[STATUS_READ_VALID])
        fail($sformatf("step %0d: read data valid after a ring reset, with no read issued", step));
      if (core && ring && status[4:0] != 5'b00010)
        fail($sformatf("step %0d: NODE_STATUS %08h after both resets, expected 00000002", step, status));
      if (core && !ring && read_answer.command == CMD_WRITE_ACK && status[STATUS_READ_VALID]) begin
        u_ring.read_node(ADDR_READ_DATA, data);
        if (data != CONTROL_STEP)
          fail($sformatf("step %0d: CONTROL read around the core reset returned %08h, expected %08h from before it",
                         step, data, CONTROL_STEP));
      end

      // what the reset left
      u_ring.clear_core_was_reset();
      if (core) begin
        u_ring.core_read_expect(ADDR_THRESHOLD, 32'h0);
        u_ring.core_read_expect(ADDR_CONTROL, CONTROL_RESET);
      end else begin
        u_ring.core_read(ADDR_THRESHOLD, data, error);
        if (error || (data != value && data != previous))
          fail($sformatf("step %0d: THRESHOLD reads %08h after the ring reset, expected %08h or %08h", step, data,
                         value, previous));
        u_ring.core_read_expect(ADDR_CONTROL, CONTROL_STEP);
      end
    end
  endtask

  // With rpt_tready high, a power packet waits for at most one packet ahead of it, of at most
  // eight records on consecutive cycles, then the report unit's idle cycle between packets,
  // and est_ready comes from a register
  localparam int READY_ALLOWANCE = 8 + 1 + 1;

  task automatic check_ready(input int occasion_beats);
    u_source.occasion_beats = occasion_beats;
    u_source.ready_allowance = READY_ALLOWANCE;
    u_source.ready_checks = 1;
  endtask

  // Runs

  task automatic test_workload();
    logic [31:0] status;
    int          last_beat;
    longint      occasion_cycles;
    longint      pair_cycles;
    longint      pair_bound;
    longint      pair_exact;
    bit          seen_active;
    reset_both();
    load_case("workload", 0, 0);
    load_tables(1, 0, case_control(), case_config[2]);

    // the measured occasion starts with both solvers idle
    u_ring.read_node(ADDR_NODE_STATUS, status);
    if (status[STATUS_SOLVE_ACTIVE]) fail("solve active before the first occasion");
    last_beat = -1;
    for (int index = 1; index < case_config[3] && last_beat < 0; index++) begin
      if (u_source.beats[index][65]) last_beat = index - 1;
    end
    if (last_beat < 0) fail("workload holds one occasion only");
    u_source.mark_index = last_beat;
    u_ring.foreign_percent = 10;
    check_ready(64 * 32);
    fork
      u_source.send(0, case_config[3]);
    join_none

    // Status polls until the END record of occasion 0. The run ends there, before the path
    // records of occasion 1.
    seen_active = 0;
    while (!(u_report.end_seen[0] && u_report.power_complete())) begin
      u_ring.read_node(ADDR_NODE_STATUS, status);
      if (status[STATUS_SOLVE_ACTIVE]) seen_active = 1;
      wait_cycles(5000);
    end
    $display("checked %s", u_report.progress());
    if (!seen_active) fail("NODE_STATUS never showed the solve active");

    occasion_cycles = u_report.end_cycle[0] - u_source.mark_cycle;
    pair_cycles = u_report.worst_pair_interval(0);
    pair_bound = 4 * ROUNDS * 32 + 4 * 192 + 36;
    if (!u_report.end_seen[0]) fail("no END record for occasion 0");
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE occasion_cycles %0d", occasion_cycles);
    $display("FIGURE pair_cycles %0d", pair_cycles);
    if (pair_cycles > pair_bound)
      fail($sformatf("worst pair took %0d cycles, over the %0d that %0d lanes allow", pair_cycles, pair_bound, LANES));

    // The schedule as built is given for 6 lanes: start, four sweeps, three loops, the last
    // iteration and the hand-off to the next pair. Every pair of four-path problems takes
    // exactly that long.
    if (LANES == 6) begin
      pair_exact = 45 + 4 * (ROUNDS * 32 - 1) + 84 + 110 + 141 + 163 + 2;
      if (u_report.shortest_pair_interval(0) != pair_exact || pair_cycles != pair_exact)
        fail($sformatf("pairs took %0d to %0d cycles, the schedule gives exactly %0d",
                       u_report.shortest_pair_interval(0), pair_cycles, pair_exact));
    end else begin
      $display("NOTE the exact pair schedule is given for 6 lanes only, so %0d lanes check the bound alone", LANES);
    end
  endtask

  // The beam powers of the loaded stream, worked out here from its beats, must match the POWER
  // records expected for the occasion when a probe's repetitions come in consecutive symbols,
  // and must differ when the same symbols are taken as sweeps over the 32 probes.
  function automatic void check_symbol_order(input int occasion);
    int          shift;
    int          repeats;
    int          probe;
    int          entry;
    logic [63:0] data;
    longint      value;
    int          stored [];
    longint      power [];
    int          records;
    int          agree [2];
    logic [64:0] record;
    shift = case_config[0] == 3 ? 2 : case_config[0];
    repeats = 1 << shift;

    // stored entries by order, UE, probe, subband and I or Q
    stored = new[2 * 4 * 32 * 32 * 2];
    for (int symbol = 0; symbol < 32 * repeats; symbol++) begin
      for (int beat = 0; beat < 64; beat++) begin
        data = u_source.beats[symbol * 64 + beat][63:0];
        for (int order = 0; order < 2; order++) begin
          probe = order == 0 ? symbol / repeats : symbol % 32;
          entry = ((order * 4 + beat / 16) * 32 + probe) * 64 + 4 * (beat % 16);
          for (int part = 0; part < 4; part++)
            stored[entry + part] += int'($signed(data[16 * part +: 16])) >>> shift;
        end
      end
    end
    power = new[2 * 4 * 32];
    foreach (stored[index]) begin
      value = stored[index];
      power[index / 64] += value * value;
    end

    records = 0;
    agree = '{0, 0};
    foreach (u_report.expected[REC_POWER][index]) begin
      record = u_report.expected[REC_POWER][index];
      if (record[63:60] != 4'(occasion)) continue;
      records++;
      entry = int'(record[59:58]) * 32 + int'(record[57:53]);
      value = longint'(record[36:0]);
      if (value == power[entry]) agree[0]++;
      if (value == power[128 + entry]) agree[1]++;
    end
    $display("note: R = %0d, %0d of %0d POWER records agree with consecutive repetitions, %0d with sweeps", repeats,
             agree[0], records, agree[1]);
    if (records != 128 || agree[0] != records)
      fail($sformatf("R = %0d: %0d of %0d POWER records agree with consecutive repetitions", repeats, agree[0], records));
    if (agree[1] == records) fail($sformatf("R = %0d: the stream gives the same powers in sweep order", repeats));
  endfunction

  task automatic test_repetitions();
    logic [55:0] dict_first [0:4095];
    logic [55:0] ratio_first [0:31];
    bit          same_tables;
    reset_both();
    load_case("rep2", 0, 0);
    check_symbol_order(0);
    load_tables(1, 0, case_control(), case_config[2]);
    check_ready(64 * 32 * 2);
    u_source.send(0, case_config[3]);
    dict_first = dict_words;
    ratio_first = ratio_words;

    // R = 4 applies from the next est_first; log2R 3 acts as 2
    load_case("rep4", 1, 1);
    check_symbol_order(1);
    same_tables = dict_first == dict_words && ratio_first == ratio_words;
    if (same_tables) begin
      u_ring.write_ok(ADDR_CONTROL, case_control());
      u_ring.write_ok(ADDR_THRESHOLD, case_config[2]);
      u_ring.core_read_expect(ADDR_CONTROL, case_control());
    end else begin
      while (!u_report.end_seen[0]) wait_cycles(500);
      load_tables(1, 0, case_control(), case_config[2]);
    end
    check_ready(64 * 32 * 4);
    u_source.send(0, case_config[3]);
    wait_partial(1, 16);
    if (!u_report.end_seen[0]) fail("no END record for the R = 2 occasion");
  endtask

  function automatic logic [63:0] error_record(input logic [3:0] occasion, input logic [1:0] cause,
                                               input logic [6:0] symbol, input logic [5:0] beat);
    return {occasion, cause, 1'b0, symbol, beat, 44'd0};
  endfunction

  task automatic check_core_status(input logic [7:0] expected, input string when);
    logic [31:0] data;
    bit          error;
    u_ring.core_read(ADDR_CORE_STATUS, data, error);
    if (error || data[7:0] != expected)
      fail($sformatf("CORE_STATUS %08h %s, expected %02h", data, when, expected));
  endtask

  // Waits a bounded time for the records of one type
  task automatic wait_taken(input logic [1:0] kind, input int count, input longint limit);
    longint waited;
    waited = 0;
    while (u_report.taken[kind] < count && waited < limit) begin
      wait_cycles(50);
      waited += 50;
    end
    if (u_report.taken[kind] < count)
      fail($sformatf("%0d of %0d %s records after %0d cycles (%s)", u_report.taken[kind], count, kind_name(kind),
                     limit, u_report.progress()));
  endtask

  // The misframed occasions of the case, then an occasion cut at beat 20 of symbol 1 by a beat
  // that carries both est_first and est_last, then the clean occasion of the case. The cut
  // occasion is a copy of the clean one's first beats, so its probe 0 power packet is the
  // clean occasion's.
  task automatic test_framing();
    localparam int CUT_BEAT = 64 + 20;
    int          clean_first;
    int          power_before;
    logic [3:0]  cut;
    logic [3:0]  clean;
    logic [67:0] saved;
    reset_both();
    load_case("framing", 0, 0);
    load_tables(1, 0, case_control(), case_config[2]);
    clean_first = case_config[3] - 64 * 32;
    if (!u_source.beats[clean_first][65]) fail($sformatf("beat %0d of the framing case is not an est_first", clean_first));

    // expected records
    cut = 4'(case_config[11] - 1);
    clean = cut + 4'd2;
    u_report.hold_occasion(cut);
    power_before = u_report.expected[REC_POWER].size();
    u_report.expect_held(REC_POWER, 0, 4, cut);
    u_report.expect_record(REC_ERROR, 1'b1, error_record(cut, 2'd0, 7'd1, 6'd20));
    u_report.expect_record(REC_ERROR, 1'b1, error_record(cut + 4'd1, 2'd2, 7'd0, 6'd0));
    for (int kind = 0; kind < 4; kind++) u_report.expect_held(2'(kind), 0, u_report.held[kind].size(), clean);

    // misframed occasions and the start of the cut one
    u_source.send(0, clean_first);
    u_source.send(clean_first, CUT_BEAT);
    wait_taken(REC_ERROR, case_config[6], 2000);
    wait_taken(REC_POWER, power_before + 4, 2000);
    check_core_status({cut, 4'h8}, "after the misframed occasions");
    u_ring.write_ok(ADDR_CORE_STATUS, 32'h8);
    check_core_status({cut, 4'h0}, "after clearing the framing error, within the cut occasion");

    // the beat with both marks
    saved = u_source.beats[clean_first + CUT_BEAT];
    u_source.beats[clean_first + CUT_BEAT][65:64] = 2'b11;
    u_source.send(clean_first + CUT_BEAT, 1);
    u_source.beats[clean_first + CUT_BEAT] = saved;
    wait_taken(REC_ERROR, case_config[6] + 2, 2000);
    wait_cycles(200);
    check_core_status({cut + 4'd1, 4'h8}, "after the beat with est_first and est_last");
    u_ring.write_ok(ADDR_CORE_STATUS, 32'h8);

    // the clean occasion, solved under the number after the dropped one
    u_source.send(clean_first, 64 * 32);
    wait_records();
    check_core_status({clean, 4'h0}, "after the clean occasion");
    check_idle();
  endtask

  task automatic test_backpressure();
    reset_both();
    load_case("backpressure", 0, 0);
    load_tables(1, 0, case_control(), case_config[2]);
    u_report.ready_percent = 60;
    u_source.idle_percent = 20;
    fork
      u_source.send(0, case_config[3]);
    join_none

    // hold tready low in the middle of the first solve, with the third occasion waiting
    while (u_report.taken[REC_PATH] < 128) wait_cycles(200);
    u_report.ready_percent = 0;
    wait_cycles(20000);
    u_report.ready_percent = 35;
    wait_records();
    if (u_source.longest_stall < 10000)
      fail($sformatf("est_ready was low for at most %0d cycles, so the third occasion never waited for a half",
                     u_source.longest_stall));
    check_idle();
  endtask

  // Every problem stops at its first check (path limit 1, THRESHOLD all ones), so the squint
  // stage sends pair packets as fast as it works the paths while the next occasion arrives
  // back to back. The backpressure case gives the beats and beam powers, and every path is
  // invalid.
  task automatic test_short_solves();
    localparam logic [31:0] THRESHOLD_ALL = 32'hFFFFFFFF;
    logic [63:0] data;
    longint      entry;
    reset_both();
    load_case("backpressure", 0, 0);

    // expected records of the first two occasions
    u_report.forget();
    u_report.load("tests/cases/backpressure/expect_power.hex", case_config[5], REC_POWER, 0);
    u_report.hold_occasion(4'd2);
    for (int occasion = 0; occasion < 2; occasion++) begin
      for (int pair = 0; pair < 64; pair++) begin
        for (int band = 0; band < 2; band++) begin
          for (int index = 0; index < 4; index++) begin
            data = {4'(occasion), 2'(pair / 16), 5'(pair % 16 + 16 * band), 2'(index), 51'd0};
            u_report.expect_record(REC_PATH, band == 1 && index == 3, data);
          end
        end
      end
      u_report.expect_record(REC_END, 1'b1, {4'(occasion), 60'd0});
    end

    load_tables(1, 0, control_value(0, 1, 0), THRESHOLD_ALL);
    check_ready(64 * 32);
    u_source.send(0, 2 * 64 * 32);
    wait_records();

    // each symbol's power packet waits behind one packet at most
    entry = u_source.occasion_last[1] - u_source.occasion_first[1] + 1;
    $display("note: est_ready low for at most %0d cycles inside an occasion, occasion 1 entered in %0d cycles",
             u_source.longest_ready_low, entry);
    if (entry > 64 * 32 + 32 * READY_ALLOWANCE)
      fail($sformatf("occasion 1 took %0d cycles to enter, more than %0d beats and %0d cycles a symbol", entry, 64 * 32,
                     READY_ALLOWANCE));
    check_idle();
  endtask

  // A ratio write and dictionary pairs with a wrong low half go in behind a table access that
  // waits at the FIFO head during a solve, until the FIFO is full. split tells whether the last
  // pair split (low half acknowledged, high half BUSY). The high half sent after it must get
  // ERROR either way.
  task automatic fill_blocked_fifo(input bit second, input int fillers, input logic [31:0] filler_value,
                                   inout int capacity, output bit split);
    ring_packet_t answer;
    logic [55:0]  ratio;
    logic [55:0]  low;
    logic [55:0]  high;
    split = 0;

    // Subband 31 belongs to the last pair of the solve, and its ratio goes in at half its value.
    // A write executed before that solve's END record was queued would halve the pair's angles.
    ratio = second ? ratio2_words[31] : ratio_words[31];
    u_ring.access(CMD_WRITE, ratio[55:32], {17'h0, ratio[15:1]}, answer);
    if (answer.command != CMD_WRITE_ACK) fail($sformatf("ratio write behind the waiting head answered %0d", answer.command));
    capacity++;
    repeat (fillers) begin
      u_ring.access(CMD_WRITE, ADDR_THRESHOLD, filler_value, answer);
      if (answer.command == CMD_WRITE_ACK) capacity++;
    end
    for (int atom = 20; atom < 32; atom++) begin
      low = second ? dict2_words[dict_index(0, atom, 0, 0)] : dict_words[dict_index(0, atom, 0, 0)];
      high = second ? dict2_words[dict_index(0, atom, 0, 1)] : dict_words[dict_index(0, atom, 0, 1)];
      u_ring.access(CMD_WRITE, low[55:32], ~low[31:0], answer);
      if (answer.command == CMD_BUSY) begin
        u_ring.access(CMD_WRITE, high[55:32], high[31:0], answer);
        if (answer.command != CMD_ERROR)
          fail($sformatf("high half after a BUSY low half answered %0d, expected ERROR", answer.command));
        return;
      end
      if (answer.command != CMD_WRITE_ACK) fail($sformatf("low half answered %0d", answer.command));
      capacity++;
      u_ring.access(CMD_WRITE, high[55:32], high[31:0], answer);
      if (answer.command == CMD_BUSY) begin
        split = 1;
        u_ring.access(CMD_WRITE, high[55:32], high[31:0], answer);
        if (answer.command != CMD_ERROR)
          fail($sformatf("high half sent again after a split answered %0d, expected ERROR", answer.command));
        return;
      end
      if (answer.command != CMD_WRITE_ACK) fail($sformatf("high half answered %0d", answer.command));
      capacity++;
    end
    fail("the request FIFO never filled while the solve was active");
  endtask

  // Core reads issued in consecutive ring slots, so that answers to the first ones come back
  // while later READ_ADDR writes still arrive. Only the newest read may set NODE_STATUS bits
  // 3 and 4, and READ_DATA then holds its answer (0 after a read error).
  task automatic read_burst(input logic [23:0] address [$], input logic [31:0] value [$], output int busy);
    ring_packet_t answer;
    logic [31:0]  status;
    logic [31:0]  data;
    logic [31:0]  settled;
    int           tags [$];
    int           tag;
    int           newest;
    int           count;
    bit           mapped;
    foreach (address[index]) begin
      u_ring.submit(u_ring.make(CMD_WRITE, ADDR_READ_ADDR, {8'h0, address[index]}), 0, tag);
      tags.push_back(tag);
    end
    newest = -1;
    busy = 0;
    foreach (tags[index]) begin
      u_ring.collect(tags[index], answer);
      if (answer.command == CMD_WRITE_ACK) newest = index;
      else if (answer.command == CMD_BUSY) busy++;
      else fail($sformatf("READ_ADDR write %0d of a burst answered %0d", index, answer.command));
    end
    if (newest < 0) begin
      fail("every READ_ADDR write of a burst answered BUSY");
      return;
    end
    mapped = u_ring.is_mapped(address[newest]);

    count = 0;
    do begin
      u_ring.read_node(ADDR_NODE_STATUS, status);
      count++;
    end while (!status[STATUS_READ_VALID] && !status[STATUS_READ_ERROR] && count < 400);
    u_ring.read_node(ADDR_READ_DATA, data);
    if (status[STATUS_READ_VALID] != mapped || status[STATUS_READ_ERROR] == mapped)
      fail($sformatf("NODE_STATUS %08h after a burst of reads whose newest is %06h, expected bit %0d alone", status,
                     address[newest], mapped ? STATUS_READ_VALID : STATUS_READ_ERROR));
    else if (data != (mapped ? value[newest] : 32'h0))
      fail($sformatf("READ_DATA %08h after a burst of reads whose newest is %06h, expected %08h", data,
                     address[newest], mapped ? value[newest] : 32'h0));

    // the older answers are all in by now and change nothing
    wait_ring_edges(40);
    u_ring.read_node(ADDR_NODE_STATUS, settled);
    if (settled[4:3] != status[4:3])
      fail($sformatf("NODE_STATUS %08h some time after the burst, earlier %08h", settled, status));
    u_ring.read_node(ADDR_READ_DATA, settled);
    if (settled != data) fail($sformatf("READ_DATA %08h some time after the burst, earlier %08h", settled, data));
  endtask

  // Table writes, a table read and settings during a solve, the table_load procedure, the
  // dictionary pair rule, and reads of every register, one at a time and several outstanding
  task automatic test_midsolve();
    logic [31:0]  data;
    logic [31:0]  status;
    logic [31:0]  core_status;
    logic [55:0]  low;
    logic [55:0]  high;
    bit           error;
    bit           split;
    int           capacity;
    int           second_first;
    int           busy;
    logic [23:0]  addresses [$];
    logic [31:0]  values [$];
    ring_packet_t answer;
    reset_both();
    load_case("midsolve", 0, 0);
    load_second_tables("midsolve");
    second_first = case_config[13];
    load_tables(1, 0, case_control(), case_config[2]);

    // pair rule with the FIFO free
    high = dict_words[dict_index(0, 5, 3, 1)];
    u_ring.access(CMD_WRITE, high[55:32], high[31:0], answer);
    if (answer.command != CMD_ERROR) fail($sformatf("high half with no low half staged answered %0d", answer.command));
    low = dict_words[dict_index(1, 9, 2, 0)];
    u_ring.access(CMD_WRITE, low[55:32], low[31:0], answer);
    if (answer.command != CMD_WRITE_ACK) fail($sformatf("low half answered %0d", answer.command));
    u_ring.access(CMD_WRITE, high[55:32], high[31:0], answer);
    if (answer.command != CMD_ERROR)
      fail($sformatf("high half after the low half of another word answered %0d", answer.command));
    write_pair(dict_words[dict_index(0, 5, 3, 0)], dict_words[dict_index(0, 5, 3, 1)]);
    write_pair(dict_words[dict_index(1, 9, 2, 0)], dict_words[dict_index(1, 9, 2, 1)]);

    u_source.send(0, second_first);
    u_ring.wait_solve(1, 2000);

    // registers during the solve of occasion 0
    u_ring.core_read(ADDR_CORE_STATUS, core_status, error);
    if (error || !core_status[0] || (core_status[1] == core_status[2]) || core_status[3] || core_status[7:4] != 0)
      fail($sformatf("CORE_STATUS %08h during the first solve", core_status));
    u_ring.read_node(ADDR_NODE_ID, data);
    u_ring.read_node(ADDR_NODE_STATUS, status);
    if (!status[STATUS_SOLVE_ACTIVE] || status[STATUS_CORE_WAS_RESET] || !status[STATUS_READ_VALID])
      fail($sformatf("NODE_STATUS %08h during the solve", status));
    u_ring.read_node(ADDR_READ_ADDR, data);
    u_ring.read_node(ADDR_READ_DATA, data);
    if (data != core_status) fail($sformatf("READ_DATA %08h, expected the CORE_STATUS read %08h", data, core_status));
    u_ring.core_read_expect(ADDR_CONTROL, case_control());
    u_ring.core_read_expect(ADDR_THRESHOLD, case_config[2]);

    // next occasion's settings and table_load, which holds off the next solve
    u_ring.write_ok(ADDR_CONTROL, case_config[11] | TABLE_LOAD);
    u_ring.write_ok(ADDR_THRESHOLD, case_config[12]);
    u_ring.core_read_expect(ADDR_CONTROL, case_config[11] | TABLE_LOAD);
    u_ring.core_read_expect(ADDR_THRESHOLD, case_config[12]);

    // A table read waits at the head until the solve ends, so it returns the old ratio. The
    // pair rule checks fill the FIFO behind it.
    u_ring.write_ok(ADDR_READ_ADDR, {8'h0, ratio_words[5][55:32]});
    capacity = 1;
    fill_blocked_fifo(0, 1, case_config[12], capacity, split);
    $display("note: the request path held %0d requests while its head waited", capacity);
    if (capacity < 8 || capacity > 10) fail($sformatf("request FIFO took %0d requests, expected 8 to 10", capacity));

    // once occasion 1 is in, both halves are full until occasion 0 ends
    fork
      begin
        bit ready_after;
        u_source.send(second_first, case_config[3] - second_first);
        wait_cycles(4);
        ready_after = est_ready;
        wait_cycles(200);
        if (ready_after && !u_report.end_seen[0])
          fail("est_ready high after occasion 1 completed, with occasion 0 still solving");
      end
    join_none

    // the second tables, sent again while BUSY; they overwrite the pairs with wrong low halves
    u_ring.bulk_clear();
    for (int index = 0; index < 4096; index++) u_ring.bulk_add(dict2_words[index]);
    for (int index = 0; index < 32; index++) u_ring.bulk_add(ratio2_words[index]);
    u_ring.bulk_run();
    if (u_ring.refused_high_halves == 0) fail("no high half came right after a BUSY low half during the reload");
    u_ring.read_node(ADDR_NODE_STATUS, status);
    if (!status[STATUS_READ_VALID] || status[STATUS_READ_ERROR])
      fail($sformatf("NODE_STATUS %08h: the ratio read issued during the solve has not completed", status));
    u_ring.read_node(ADDR_READ_DATA, data);
    if (data[15:0] != ratio_words[5][15:0])
      fail($sformatf("ratio read during the solve returned %04h, expected the old %04h", data[15:0], ratio_words[5][15:0]));
    for (int atom = 20; atom < 32; atom++) read_back_dict(dict_index(0, atom, 0, 0), 2, 1);

    // Occasion 0 has ended and occasion 1 waits in its half, so no solve runs and the free
    // half takes a new first beat
    while (u_source.sending) wait_cycles(100);
    u_ring.core_read(ADDR_CORE_STATUS, core_status, error);
    if (error || core_status[0] || core_status[1] == core_status[2])
      fail($sformatf("CORE_STATUS %08h under table_load after occasion 1 completed, expected one half full and no solve",
                     core_status));
    if (!est_ready) fail("est_ready low under table_load with a buffer half free");

    // tables read back while table_load still holds off the next solve
    read_back_ratio(1);
    read_back_dict(0, 4, 1);
    read_back_dict(2046, 4, 1);
    read_back_dict(4092, 4, 1);
    u_ring.write_ok(ADDR_CONTROL, case_config[11]);

    // one filler more in the solve of occasion 1 when the first fill ended on a whole pair
    if (!split) begin
      u_ring.wait_solve(1, 20000);
      capacity = 0;
      fill_blocked_fifo(1, 2, case_config[12], capacity, split);
      if (!split) fail("a full FIFO never split a dictionary pair");
      u_ring.wait_solve(0, 20000);
      for (int atom = 20; atom < 32; atom++)
        write_pair(dict2_words[dict_index(0, atom, 0, 0)], dict2_words[dict_index(0, atom, 0, 1)]);
      for (int atom = 20; atom < 32; atom++) read_back_dict(dict_index(0, atom, 0, 0), 2, 1);
    end
    wait_records();

    // every register afterwards
    u_ring.core_read_expect(ADDR_CONTROL, case_config[11]);
    u_ring.core_read_expect(ADDR_THRESHOLD, case_config[12]);
    u_ring.core_read_expect(ADDR_CORE_STATUS, 32'h10, 32'h000000FF);
    u_ring.read_node(ADDR_NODE_ID, data);
    u_ring.read_node(ADDR_NODE_STATUS, status);
    if (status[STATUS_CORE_WAS_RESET] || status[STATUS_CORE_IN_RESET] || !status[STATUS_READ_VALID] ||
        status[STATUS_READ_ERROR])
      fail($sformatf("NODE_STATUS %08h at the end", status));

    // answers that are errors
    u_ring.access(CMD_READ, ADDR_CONTROL, 32'h0, answer);
    if (answer.command != CMD_ERROR) fail($sformatf("direct READ of CONTROL answered %0d", answer.command));
    u_ring.access(CMD_WRITE, 24'h010003, 32'h1, answer);
    if (answer.command != CMD_ERROR) fail($sformatf("write to 010003 answered %0d", answer.command));
    u_ring.access(CMD_WRITE, 24'h300000, 32'h1, answer);
    if (answer.command != CMD_ERROR) fail($sformatf("write to 300000 answered %0d", answer.command));
    u_ring.core_read(24'h300000, data, error);
    if (!error) fail($sformatf("read of the unmapped address 300000 returned %08h with no error", data));

    // several reads outstanding, the newest one unmapped and then mapped
    read_burst('{ADDR_CONTROL, ADDR_THRESHOLD, ADDR_CONTROL, ADDR_THRESHOLD, ADDR_CONTROL, ADDR_THRESHOLD,
                 ADDR_CONTROL, 24'h300000},
               '{case_config[11], case_config[12], case_config[11], case_config[12], case_config[11], case_config[12],
                 case_config[11], 32'h0}, busy);
    read_burst('{24'h300000, 24'h010003, 24'h300000, 24'h010003, 24'h300000, 24'h010003, 24'h300000,
                 ADDR_THRESHOLD},
               '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, case_config[12]}, busy);

    // Reads in 64 consecutive slots. The node takes an answer every other ring cycle at most, so
    // the answer FIFO fills and stays full while its pointers go round, and the request FIFO
    // fills behind it.
    addresses.delete();
    values.delete();
    for (int index = 0; index < 64; index++) begin
      addresses.push_back(index % 2 ? ADDR_THRESHOLD : ADDR_CONTROL);
      values.push_back(index % 2 ? case_config[12] : case_config[11]);
    end
    read_burst(addresses, values, busy);
    $display("note: %0d of 64 READ_ADDR writes in consecutive slots answered BUSY", busy);
    if (busy == 0) fail("no READ_ADDR write of 64 in consecutive slots answered BUSY, so the answer FIFO never filled");
    u_ring.core_read_expect(ADDR_CONTROL, case_config[11]);
    check_idle();
  endtask

  task automatic test_core_reset();
    logic [31:0]  status;
    logic [31:0]  data;
    bit           error;
    int           reset_item;
    int           mid_beat;
    int           clear_tag;
    int           status_tag;
    ring_packet_t answer;
    reset_both();
    load_case("reset", 0, 0);

    // core reset in the middle of the dictionary load
    reset_item = 0;
    fork
      load_tables(1, 0, case_control(), case_config[2]);
      begin
        wait_bulk(1500);
        reset_item = 2 * u_ring.units_done;
        #(0.37ns);
        fork
          pulse_reset(1, 0, FIRST_CORE_WRITE);
        join_none
        // A clear of CORE_WAS_RESET while the core is in reset, read back in the very next slot.
        // Both go out as urgent so that the first access of pulse_reset cannot come between
        // them. The reset sets the bit again on the next edge, so only that read can show a
        // clear that won over the reset.
        #(3.5 * ring_period * 1ns);
        u_ring.submit(u_ring.make(CMD_WRITE, ADDR_NODE_STATUS, 32'h1 << STATUS_CORE_WAS_RESET), 1, clear_tag);
        u_ring.submit(u_ring.make(CMD_READ, ADDR_NODE_STATUS, 32'h0), 1, status_tag);
        u_ring.collect(clear_tag, answer);
        u_ring.collect(status_tag, answer);
        status = answer.data;
        if (answer.command != CMD_READ_DATA || !status[STATUS_CORE_IN_RESET] || !status[STATUS_CORE_WAS_RESET])
          fail($sformatf("NODE_STATUS %08h (answer %0d) after a clear while the core is in reset", status,
                         answer.command));

        // the controller gives up the load once it has seen the reset, and starts again
        wait_ring_edges(16);
        u_ring.bulk_abort = 1;
      end
    join
    if (tables_attempts < 2) fail("the table load after a core reset did not see CORE_WAS_RESET");
    if (u_ring.busy_in_reset == 0) fail("no BUSY answer while the core was in reset");

    // acknowledged writes around the reset read back
    read_back_dict(reset_item - 32, 64, 0);
    read_back_ratio(0);

    step_sweep(1, 0, 32);

    // core reset at beat 37 of symbol 20, with that beat on the port, then the rest of the
    // occasion, which must be dropped without a record
    load_tables(0, 0, case_control(), case_config[2]);
    mid_beat = case_config[11];
    fork
      u_source.send(0, case_config[3]);
    join_none
    while (u_source.accepted < mid_beat) @(negedge clk);
    #(0.2ns);
    pulse_reset(1, 0, FIRST_CORE_WRITE);
    wait_ring_edges(12);
    if (!first_answered) fail("no answer to the write in the first ring cycle after the core reset");
    u_ring.clear_core_was_reset();
    u_ring.core_read(ADDR_THRESHOLD, data, error);
    if (first_answer.command == CMD_WRITE_ACK && data != FIRST_THRESHOLD)
      fail($sformatf("THRESHOLD write acknowledged just after the reset was lost (reads %08h)", data));
    if (first_answer.command != CMD_WRITE_ACK && data != 0)
      fail($sformatf("THRESHOLD reads %08h after the core reset, expected 0", data));
    u_ring.core_read_expect(ADDR_CONTROL, CONTROL_RESET);
    u_ring.core_read_expect(ratio_words[7][55:32], RATIO_RESET, 32'h0000FFFF);
    load_tables(0, 0, case_control(), case_config[2]);
    while (u_source.sending) wait_cycles(100);
    if (u_report.records != 40)
      $display("note: %0d records before and after the mid-occasion reset", u_report.records);

    // a clean occasion after it
    u_source.send(0, case_config[3]);
    wait_records();
    u_ring.core_read_expect(ADDR_CORE_STATUS, 32'h0, 32'h000000FF);
    check_idle();
  endtask

  task automatic test_ring_reset();
    logic [31:0] status;
    ring_packet_t answer;
    bit          traffic;
    reset_both();
    load_case("reset", 0, 0);

    // ring reset in the middle of the dictionary load
    fork
      load_tables(1, 0, case_control(), case_config[2]);
      begin
        wait_bulk(2000);
        #(0.41ns);
        pulse_reset(0, 1, FIRST_NODE_READ);
        wait_ring_edges(16);
        u_ring.bulk_abort = 1;
      end
    join
    if (tables_attempts < 2) fail("the table load after a ring reset did not see CORE_WAS_RESET");

    step_sweep(0, 1, 32);
    load_tables(0, 0, case_control(), case_config[2]);

    // ring reset while the core solves, with requests and foreign packets in flight
    fork
      u_source.send(0, case_config[3]);
    join_none
    u_ring.wait_solve(1, 2000);
    u_ring.foreign_percent = 40;
    traffic = 1;
    fork
      begin
        while (traffic) u_ring.access(CMD_READ, ADDR_NODE_STATUS, 32'h0, answer);
      end
      begin
        while (traffic) u_ring.access(CMD_WRITE, ADDR_THRESHOLD, case_config[2], answer);
      end
      begin
        wait_ring_edges(30);
        #(0.29ns);
        pulse_reset(0, 1, FIRST_NODE_READ);
        wait_ring_edges(30);
        traffic = 0;
      end
    join
    u_ring.foreign_percent = 0;
    wait_ring_edges(12);
    u_ring.read_node(ADDR_NODE_STATUS, status);
    if (!status[STATUS_CORE_WAS_RESET] || status[STATUS_READ_VALID] || status[STATUS_READ_ERROR])
      fail($sformatf("NODE_STATUS %08h after the ring reset, expected CORE_WAS_RESET and no read data", status));
    if (!status[STATUS_SOLVE_ACTIVE]) fail("the solve did not go on through the ring reset");
    u_ring.core_read_expect(ADDR_CONTROL, case_control());
    u_ring.core_read_expect(ADDR_THRESHOLD, case_config[2]);
    u_ring.clear_core_was_reset();
    wait_partial(0, 16);
    release_reads();
  endtask

  // Node reads on the last ring edge of a ring reset and the three edges after it, so that
  // they are sampled at the first four edges after release. The first three are lost.
  task automatic release_reads();
    ring_packet_t answer;
    int           tags [4];
    wait_ring_edges(1);
    #(0.37ns);
    ring_rst_n = 1'b0;
    #(5.0 * ring_period * 1ns + 1ps);
    foreach (tags[index]) u_ring.submit(u_ring.make(CMD_READ, ADDR_NODE_ID, 32'h0), 1, tags[index]);
    #(ring_period * 1ns - 1ps);
    ring_rst_n = 1'b1;
    foreach (tags[index]) begin
      u_ring.collect(tags[index], answer);
      if (index < 3 && answer.command != CMD_NONE)
        fail($sformatf("node read sampled at ring edge %0d after ring_rst_n rose answered %0d", index + 1,
                       answer.command));
    end
  endtask

  task automatic test_both_resets();
    logic [31:0] status;
    load_case("reset", 0, 0);

    // random start: traffic on every input with no reset applied and nothing checked
    u_ring.junk_mode = 1;
    u_report.ready_percent = 50;
    u_source.junk(200 + $urandom_range(300), 1);
    u_ring.junk_mode = 0;
    #($urandom_range(7999) * 1ps);

    // beats offered through the reset and in the first cycle after it, without est_first
    fork
      u_source.send(64, 64);
    join_none
    pulse_reset(1, 1, FIRST_NODE_READ);
    u_report.ready_percent = 100;
    wait_ring_edges(12);
    if (!first_answered) fail("no answer to the read in the first ring cycle after the resets");
    u_ring.read_node(ADDR_NODE_STATUS, status);
    if (status[4:0] != 5'b00010) fail($sformatf("NODE_STATUS %08h after both resets, expected 00000002", status));
    u_ring.core_read_expect(ADDR_CONTROL, CONTROL_RESET);
    u_ring.core_read_expect(ADDR_THRESHOLD, 32'h0);
    u_ring.core_read_expect(ADDR_CORE_STATUS, 32'h0, 32'h000000FF);
    u_ring.core_read_expect(ratio_words[0][55:32], RATIO_RESET, 32'h0000FFFF);
    u_ring.core_read_expect(ratio_words[31][55:32], RATIO_RESET, 32'h0000FFFF);

    step_sweep(1, 1, 32);

    load_tables(1, 0, case_control(), case_config[2]);
    u_source.send(0, case_config[3]);
    wait_partial(0, 16);
  endtask

  // Watchdog budget in core cycles
  function automatic longint budget(input string test);
    longint load;
    longint occasion_one;
    longint occasion_four;
    load = 45000;
    occasion_one = 64 * (ROUNDS * 32 + 192 + 200);
    occasion_four = 64 * (4 * (ROUNDS * 32 + 192) + 200);
    case (test)
      "workload":     return 2 * (load + 2 * occasion_four + 10000);
      "repetitions":  return 2 * (load + 2 * occasion_one + 20000);
      "special":      return 2 * (load + occasion_four + 10000);
      "threshold":    return 2 * (load + occasion_four + 10000);
      "framing":      return 2 * (load + 2 * occasion_one + 10000);
      "backpressure": return 3 * (load + 3 * occasion_one + 30000);
      "midsolve":     return 2 * (2 * load + 2 * occasion_one + 20000);
      "core_reset":   return 2 * (3 * load + occasion_one + 100000);
      "ring_reset":   return 2 * (2 * load + occasion_one + 100000);
      "both_resets":  return 2 * (load + occasion_one + 100000);
      "short_solves": return 2 * (load + 2 * 64 * 400 + 10000);
      default:        return 1000;
    endcase
  endfunction

  initial begin
    string  test;
    int     seed;
    longint limit;
    test = "";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    if (test == "both_resets") node_id = 4'(4'hC ^ seed[3:0]);
    limit = budget(test);
    $display("test %s, seed %0d, %0d lanes, core period %0.3f ns, ring period %0.3f ns, watchdog %0d cycles", test, seed,
             LANES, core_period, ring_period, limit);
    fork
      begin
        wait_cycles(limit);
        fail($sformatf("watchdog: %s still running after %0d cycles (%s, %0d beats taken)", test, limit, u_report.progress(),
                       u_source.accepted));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test)
      "workload":     test_workload();
      "repetitions":  test_repetitions();
      "special":      run_case("special");
      "threshold":    run_case("threshold");
      "framing":      test_framing();
      "backpressure": test_backpressure();
      "midsolve":     test_midsolve();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "both_resets":  test_both_resets();
      "short_solves": test_short_solves();
      default:        fail($sformatf("unknown test '%s'", test));
    endcase

    $display("%0d cycles, %0d records, %0d ring answers, %0d BUSY, %0d dropped", cycle, u_report.records,
             u_ring.forwarded, u_ring.busy_answers, u_ring.dropped);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
