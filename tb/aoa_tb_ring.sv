// Register-ring master, with a model of the node's answers
module aoa_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic [3:0]  node_id,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  import aoa_bench_pkg::*;

  // Origin of a packet in flight
  localparam int FROM_IDLE = 0;
  localparam int FROM_SINGLE = 1;
  localparam int FROM_BULK = 2;
  localparam int FROM_FOREIGN = 3;
  localparam int FROM_JUNK = 4;

  // Tri-state knowledge of a node bit
  localparam int KNOWN_0 = 0;
  localparam int KNOWN_1 = 1;
  localparam int UNKNOWN = 2;

  // A packet is dropped at most this many ring edges after ring_rst_n rises
  localparam int RING_SETTLE = 5;
  // and always at the first three edges, before the synchronized reset can release the node
  localparam int RING_LOST = 4;

  // The node must see the core in reset after rst_n has been low for this many ring edges
  localparam int CORE_SEEN_LOW = 4;

  // and out of reset after rst_n has been high for this many
  localparam int CORE_SEEN_HIGH = 6;

  typedef struct packed {
    logic         valid;
    ring_packet_t packet;
    int           origin;
    int           tag;
    logic         pass;
    logic         ack_ok;
    logic         busy_ok;
    logic         error_ok;
    logic         read_ok;
    logic         busy_must;
    logic         drop_ok;
    logic         drop_must;
    logic [1:0]   status_bit0;
    logic [1:0]   status_bit1;
    logic         read_addr_known;
    logic [23:0]  read_addr_value;
  } flight_t;

  bit checking = 0;
  bit junk_mode = 0;
  int foreign_percent = 0;

  // Requests of the tests
  ring_packet_t urgent_queue [$];
  int           urgent_tags [$];
  ring_packet_t single_queue [$];
  int           single_tags [$];
  ring_packet_t answers [int];
  realtime      drive_times [int];
  int           next_tag = 0;

  // Bulk writes, sent as units of one packet or a dictionary pair
  ring_packet_t bulk_items [$];
  int           unit_first [$];
  int           unit_size [$];
  int           unit_outstanding [$];
  bit           unit_failed [$];
  int           unit_queue [$];
  int           units_done = 0;
  int           bulk_acked = 0;
  int           pair_unit = -1;
  bit           bulk_abort = 0;

  // Statistics
  int busy_answers = 0;
  int busy_in_reset = 0;
  int refused_high_halves = 0;
  int dropped = 0;
  int forwarded = 0;

  // Reset history in ring edges
  int core_low_run = 0;
  int core_high_run = 0;
  int ring_high_run = 0;
  bit ring_reset_done = 0;

  // Node model
  int          low_state = UNKNOWN;
  logic [11:0] low_key = '0;
  bit          low_refused = 0;
  int          was_reset_state = UNKNOWN;
  bit          read_addr_known = 0;
  logic [23:0] read_addr_value = '0;

  flight_t flight [$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Address decoding
  function automatic bit is_node_register(input logic [23:0] address);
    return address <= ADDR_READ_DATA;
  endfunction

  function automatic bit is_dict(input logic [23:0] address);
    return address >= ADDR_DICT && address < ADDR_DICT + 24'h2000;
  endfunction

  function automatic bit is_mapped(input logic [23:0] address);
    return address == ADDR_CONTROL || address == ADDR_THRESHOLD || address == ADDR_CORE_STATUS ||
           is_dict(address) || (address >= ADDR_RATIO && address < ADDR_RATIO + 24'd32);
  endfunction

  function automatic string packet_text(input ring_packet_t packet);
    return $sformatf("cmd %0d node %0d addr %06h data %08h", packet.command, packet.node, packet.address, packet.data);
  endfunction

  // Allowed answers to a packet that the node samples now
  function automatic flight_t classify(input flight_t entry);
    flight_t     result;
    logic [23:0] address;
    bit          core_window;
    result = entry;
    address = entry.packet.address;
    result.drop_ok = ring_high_run < RING_SETTLE;
    result.drop_must = ring_reset_done && ring_high_run >= 1 && ring_high_run < RING_LOST;
    result.pass = 0;
    result.ack_ok = 0;
    result.busy_ok = 0;
    result.error_ok = 0;
    result.read_ok = 0;
    result.busy_must = 0;
    result.status_bit0 = 2'(UNKNOWN);
    result.status_bit1 = 2'(UNKNOWN);
    result.read_addr_known = 0;
    result.read_addr_value = '0;
    core_window = core_low_run > 0 || core_high_run < CORE_SEEN_HIGH;
    if (entry.packet.node != node_id || !(entry.packet.command inside {CMD_WRITE, CMD_READ})) begin
      result.pass = 1;
      return result;
    end
    if (is_node_register(address)) begin
      if (entry.packet.command == CMD_READ) begin
        result.read_ok = 1;
        if (address == ADDR_NODE_STATUS) begin
          if (core_low_run > CORE_SEEN_LOW) result.status_bit0 = 2'(KNOWN_1);
          else if (!core_window) result.status_bit0 = 2'(KNOWN_0);
          result.status_bit1 = 2'(was_reset_state);
        end
        if (address == ADDR_READ_ADDR) begin
          result.read_addr_known = read_addr_known;
          result.read_addr_value = read_addr_value;
        end
      end else if (address == ADDR_READ_ADDR) begin
        result.ack_ok = 1;
        result.busy_ok = 1;
        result.busy_must = core_low_run >= CORE_SEEN_LOW;
      end else if (address == ADDR_NODE_STATUS) begin
        result.ack_ok = 1;
        if (entry.packet.data[STATUS_CORE_WAS_RESET]) begin
          if (!core_window) was_reset_state = KNOWN_0;
          else if (core_low_run < CORE_SEEN_LOW) was_reset_state = UNKNOWN;
        end
      end else begin
        result.ack_ok = 1;
        result.error_ok = 1;
      end
      return result;
    end
    if (entry.packet.command == CMD_READ) begin
      result.error_ok = 1;
      return result;
    end
    if (!is_mapped(address)) begin
      result.error_ok = 1;
      result.busy_ok = core_window;
      return result;
    end
    result.busy_ok = 1;
    result.busy_must = core_low_run >= CORE_SEEN_LOW;
    if (is_dict(address) && address[0]) begin
      if (low_state == KNOWN_1 && low_key == address[12:1]) begin
        result.ack_ok = 1;
      end else if (low_state != UNKNOWN) begin
        result.error_ok = 1;
        result.busy_ok = core_window;
        result.busy_must = 0;
      end else begin
        result.ack_ok = 1;
        result.error_ok = 1;
      end
    end else begin
      result.ack_ok = 1;
    end
    return result;
  endfunction

  // Check the answer that the node gave one ring cycle after sampling
  function automatic void settle(input flight_t entry);
    ring_packet_t answer;
    string        what;
    answer = ring_out_data;
    if (entry.origin == FROM_JUNK || !checking) begin
      if (entry.origin == FROM_SINGLE) answers[entry.tag] = '0;
      if (entry.origin == FROM_BULK) bulk_answer(entry.tag, CMD_NONE);
      return;
    end
    if (!entry.valid) begin
      if (ring_out_valid && ring_reset_done)
        fail($sformatf("ring_out_valid high one ring cycle after an idle slot (out %s)", packet_text(answer)));
      return;
    end
    what = packet_text(entry.packet);
    if (!ring_out_valid) begin
      if (!entry.drop_ok && ring_high_run > 0) fail($sformatf("ring packet lost: %s", what));
      dropped++;
      if (entry.origin == FROM_SINGLE) answers[entry.tag] = '0;
      if (entry.origin == FROM_BULK) bulk_answer(entry.tag, CMD_NONE);
      return;
    end
    if (entry.drop_must)
      fail($sformatf("ring packet sampled in the first three ring edges after ring_rst_n rose was answered: %s", what));
    forwarded++;
    if (entry.pass) begin
      if (answer != entry.packet)
        fail($sformatf("ring packet not passed unchanged: sent %s, out %s", what, packet_text(answer)));
      return;
    end
    if (answer.node != entry.packet.node || answer.address != entry.packet.address)
      fail($sformatf("answer changes node or address: sent %s, out %s", what, packet_text(answer)));
    case (answer.command)
      CMD_WRITE_ACK: begin
        if (!entry.ack_ok || entry.packet.command != CMD_WRITE || entry.busy_must)
          fail($sformatf("WRITE_ACK not allowed here: sent %s, out %s", what, packet_text(answer)));
        if (answer.data != entry.packet.data)
          fail($sformatf("WRITE_ACK data differs: sent %s, out %s", what, packet_text(answer)));
      end
      CMD_BUSY: begin
        busy_answers++;
        if (core_low_run > 0) busy_in_reset++;
        if (!entry.busy_ok)
          fail($sformatf("BUSY not allowed here: sent %s, out %s", what, packet_text(answer)));
        if (answer.data != entry.packet.data)
          fail($sformatf("BUSY data differs: sent %s, out %s", what, packet_text(answer)));
      end
      CMD_ERROR: begin
        if (!entry.error_ok)
          fail($sformatf("ERROR not allowed here: sent %s, out %s", what, packet_text(answer)));
        if (answer.data != entry.packet.data)
          fail($sformatf("ERROR data differs: sent %s, out %s", what, packet_text(answer)));
      end
      CMD_READ_DATA: begin
        if (!entry.read_ok)
          fail($sformatf("READ_DATA not allowed here: sent %s, out %s", what, packet_text(answer)));
        if (entry.packet.address == ADDR_NODE_ID && answer.data != NODE_ID_VALUE)
          fail($sformatf("NODE_ID reads %08h, expected %08h", answer.data, NODE_ID_VALUE));
        if (entry.packet.address == ADDR_NODE_STATUS) begin
          if (entry.status_bit0 != 2'(UNKNOWN) && answer.data[STATUS_CORE_IN_RESET] != entry.status_bit0[0])
            fail($sformatf("NODE_STATUS core-in-reset bit is %0d, expected %0d (data %08h)",
                           answer.data[STATUS_CORE_IN_RESET], entry.status_bit0[0], answer.data));
          if (entry.status_bit1 != 2'(UNKNOWN) && answer.data[STATUS_CORE_WAS_RESET] != entry.status_bit1[0])
            fail($sformatf("NODE_STATUS CORE_WAS_RESET is %0d, expected %0d (data %08h)",
                           answer.data[STATUS_CORE_WAS_RESET], entry.status_bit1[0], answer.data));
        end
        if (entry.packet.address == ADDR_READ_ADDR && entry.read_addr_known &&
            answer.data[23:0] != entry.read_addr_value)
          fail($sformatf("READ_ADDR reads %06h, expected %06h", answer.data[23:0], entry.read_addr_value));
      end
      default: fail($sformatf("answer with an unknown command: sent %s, out %s", what, packet_text(answer)));
    endcase
    if (entry.busy_must && answer.command != CMD_BUSY)
      fail($sformatf("core in reset but the answer is not BUSY: sent %s, out %s", what, packet_text(answer)));

    // node state that follows from the answer
    if (entry.packet.command == CMD_WRITE && is_dict(entry.packet.address)) begin
      if (!entry.packet.address[0]) begin
        if (answer.command == CMD_WRITE_ACK) begin
          low_state = KNOWN_1;
          low_key = entry.packet.address[12:1];
        end else if (answer.command == CMD_BUSY) begin
          low_state = KNOWN_0;
        end
        low_refused = answer.command == CMD_BUSY;
      end else if (answer.command inside {CMD_WRITE_ACK, CMD_BUSY}) begin
        low_state = KNOWN_0;
      end else if (low_state == KNOWN_1) begin
        low_state = UNKNOWN;
      end
      if (entry.packet.address[0]) begin
        if (low_refused && answer.command == CMD_ERROR) refused_high_halves++;
        low_refused = 0;
      end
    end
    if (entry.packet.command == CMD_WRITE && entry.packet.address == ADDR_READ_ADDR &&
        answer.command == CMD_WRITE_ACK) begin
      read_addr_known = 1;
      read_addr_value = entry.packet.data[23:0];
    end
    if (entry.origin == FROM_SINGLE) answers[entry.tag] = answer;
    if (entry.origin == FROM_BULK) bulk_answer(entry.tag, answer.command);
  endfunction

  function automatic void bulk_answer(input int unit, input logic [3:0] command);
    if (command == CMD_WRITE_ACK) bulk_acked++;
    else unit_failed[unit] = 1;
    unit_outstanding[unit]--;
    if (unit_outstanding[unit] == 0) begin
      if (unit_failed[unit]) begin
        unit_failed[unit] = 0;
        unit_queue.push_back(unit);
      end else begin
        units_done++;
      end
    end
  endfunction

  function automatic ring_packet_t foreign_packet();
    ring_packet_t packet;
    packet = {$urandom, $urandom};
    if (packet.node == node_id && packet.command inside {CMD_WRITE, CMD_READ}) packet.command = CMD_WRITE_ACK;
    return packet;
  endfunction

  // Next packet to drive
  function automatic flight_t next_packet();
    flight_t entry;
    int      unit;
    entry = '0;
    if (junk_mode) begin
      entry.valid = 1'($urandom);
      entry.packet = {$urandom, $urandom};
      if ($urandom_range(1) != 0) entry.packet.node = node_id;
      entry.origin = FROM_JUNK;
    end else if (pair_unit >= 0) begin
      entry.valid = 1;
      entry.packet = bulk_items[unit_first[pair_unit] + 1];
      entry.origin = FROM_BULK;
      entry.tag = pair_unit;
      pair_unit = -1;
    end else if (urgent_queue.size() > 0) begin
      entry.valid = 1;
      entry.packet = urgent_queue.pop_front();
      entry.origin = FROM_SINGLE;
      entry.tag = urgent_tags.pop_front();
    end else if (single_queue.size() > 0) begin
      entry.valid = 1;
      entry.packet = single_queue.pop_front();
      entry.origin = FROM_SINGLE;
      entry.tag = single_tags.pop_front();
    end else if (unit_queue.size() > 0) begin
      unit = unit_queue.pop_front();
      unit_outstanding[unit] = unit_size[unit];
      entry.valid = 1;
      entry.packet = bulk_items[unit_first[unit]];
      entry.origin = FROM_BULK;
      entry.tag = unit;
      if (unit_size[unit] == 2) pair_unit = unit;
    end else if (foreign_percent > 0 && $urandom_range(99) < foreign_percent) begin
      entry.valid = 1;
      entry.packet = foreign_packet();
      entry.origin = FROM_FOREIGN;
    end
    if (entry.origin == FROM_SINGLE) drive_times[entry.tag] = $realtime;
    return entry;
  endfunction

  // One step per ring edge: reset history, the answer to the packet sampled one edge ago,
  // the allowed answers to the packet sampled now, and the next packet
  always @(posedge ring_clk) begin
    flight_t entry;
    if (rst_n) begin
      core_high_run++;
      core_low_run = 0;
    end else begin
      core_low_run++;
      core_high_run = 0;
      low_state = UNKNOWN;
      if (core_low_run >= CORE_SEEN_LOW) was_reset_state = KNOWN_1;
      else if (was_reset_state != KNOWN_1) was_reset_state = UNKNOWN;
    end
    if (ring_rst_n) begin
      ring_high_run++;
    end else begin
      ring_high_run = 0;
      ring_reset_done = 1;
      low_state = KNOWN_0;
      was_reset_state = KNOWN_1;
      read_addr_known = 0;
      if (checking && ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
    end

    if (flight.size() == 2) settle(flight.pop_front());
    if (flight.size() == 1) flight[0] = classify(flight[0]);

    entry = next_packet();
    ring_in_valid <= entry.valid;
    ring_in_data <= entry.packet;
    flight.push_back(entry);
  end

  always @(negedge ring_clk) begin
    if (checking && !ring_rst_n && ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
  end

  always @(negedge ring_rst_n) begin
    #(1ps);
    if (checking && ring_out_valid) fail("ring_out_valid still high just after ring_rst_n fell");
  end

  // Requests from the tests, answered in order (command 0 for a dropped packet)
  task automatic submit(input ring_packet_t packet, input bit urgent, output int tag);
    tag = next_tag;
    next_tag++;
    if (urgent) begin
      urgent_queue.push_back(packet);
      urgent_tags.push_back(tag);
    end else begin
      single_queue.push_back(packet);
      single_tags.push_back(tag);
    end
  endtask

  task automatic collect(input int tag, output ring_packet_t answer);
    do @(negedge ring_clk); while (!answers.exists(tag));
    answer = answers[tag];
    answers.delete(tag);
    drive_times.delete(tag);
  endtask

  function automatic ring_packet_t make(input logic [3:0] command, input logic [23:0] address, input logic [31:0] data);
    ring_packet_t packet;
    packet.command = command;
    packet.node = node_id;
    packet.address = address;
    packet.data = data;
    return packet;
  endfunction

  task automatic access(input logic [3:0] command, input logic [23:0] address, input logic [31:0] data,
                        output ring_packet_t answer);
    int tag;
    submit(make(command, address, data), 0, tag);
    collect(tag, answer);
  endtask

  // Write, sent again while BUSY or dropped
  task automatic write(input logic [23:0] address, input logic [31:0] data, output logic [3:0] result);
    ring_packet_t answer;
    int           attempts;
    attempts = 0;
    do begin
      access(CMD_WRITE, address, data, answer);
      attempts++;
    end while (answer.command inside {CMD_NONE, CMD_BUSY} && attempts < 200000);
    result = answer.command;
  endtask

  task automatic write_ok(input logic [23:0] address, input logic [31:0] data);
    logic [3:0] result;
    write(address, data, result);
    if (result != CMD_WRITE_ACK) fail($sformatf("write of %08h to %06h answered %0d", data, address, result));
  endtask

  task automatic read_node(input logic [23:0] address, output logic [31:0] data);
    ring_packet_t answer;
    int           attempts;
    attempts = 0;
    do begin
      access(CMD_READ, address, 32'h0, answer);
      attempts++;
    end while (answer.command == CMD_NONE && attempts < 100);
    if (answer.command != CMD_READ_DATA) fail($sformatf("read of node register %06h answered %0d", address, answer.command));
    data = answer.data;
  endtask

  // Indirect read of a core-domain address
  task automatic core_read(input logic [23:0] address, output logic [31:0] data, output bit error, input int polls = 4000);
    logic [31:0] status;
    logic [3:0]  result;
    int          count;
    error = 1;
    data = '0;
    write(ADDR_READ_ADDR, {8'h0, address}, result);
    if (result == CMD_ERROR) return;
    if (result != CMD_WRITE_ACK) begin
      fail($sformatf("READ_ADDR write for %06h answered %0d", address, result));
      return;
    end
    count = 0;
    do begin
      read_node(ADDR_NODE_STATUS, status);
      count++;
    end while (!status[STATUS_READ_VALID] && !status[STATUS_READ_ERROR] && count < polls);
    if (!status[STATUS_READ_VALID] && !status[STATUS_READ_ERROR]) begin
      fail($sformatf("no response to the read of %06h after %0d status reads", address, count));
      return;
    end
    error = status[STATUS_READ_ERROR];
    read_node(ADDR_READ_DATA, data);
  endtask

  task automatic core_read_expect(input logic [23:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    bit          error;
    core_read(address, data, error);
    if (error) fail($sformatf("read of %06h reports an error", address));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("register %06h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // Clear CORE_WAS_RESET until it reads 0 with the core out of reset
  task automatic clear_core_was_reset();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      write_ok(ADDR_NODE_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
      read_node(ADDR_NODE_STATUS, status);
      if (!status[STATUS_CORE_WAS_RESET] && !status[STATUS_CORE_IN_RESET]) return;
      repeat (4) @(negedge ring_clk);
    end
    fail("CORE_WAS_RESET does not clear");
  endtask

  task automatic wait_solve(input bit active, input int limit);
    logic [31:0] status;
    int          count;
    count = 0;
    do begin
      read_node(ADDR_NODE_STATUS, status);
      count++;
      if (status[STATUS_SOLVE_ACTIVE] != active) repeat (16) @(negedge ring_clk);
    end while (status[STATUS_SOLVE_ACTIVE] != active && count < limit);
    if (status[STATUS_SOLVE_ACTIVE] != active)
      fail($sformatf("NODE_STATUS solve-active bit does not become %0d", active));
  endtask

  // Bulk writes: a dictionary low half followed by its high half goes as one unit, and both
  // are sent again after any answer but WRITE_ACK
  function automatic void bulk_clear();
    bulk_items.delete();
    unit_first.delete();
    unit_size.delete();
    unit_outstanding.delete();
    unit_failed.delete();
    unit_queue.delete();
    units_done = 0;
    bulk_acked = 0;
  endfunction

  function automatic void bulk_add(input logic [55:0] word);
    bulk_items.push_back(make(CMD_WRITE, word[55:32], word[31:0]));
  endfunction

  task automatic bulk_run();
    int index;
    int units;
    index = 0;
    while (index < bulk_items.size()) begin
      unit_first.push_back(index);
      unit_outstanding.push_back(0);
      unit_failed.push_back(0);
      if (is_dict(bulk_items[index].address) && !bulk_items[index].address[0] && index + 1 < bulk_items.size() &&
          bulk_items[index + 1].address == (bulk_items[index].address | 24'h1)) begin
        unit_size.push_back(2);
        index += 2;
      end else begin
        unit_size.push_back(1);
        index += 1;
      end
    end
    units = unit_first.size();
    units_done = 0;
    bulk_acked = 0;
    for (int unit = 0; unit < units; unit++) unit_queue.push_back(unit);
    bulk_abort = 0;
    do @(negedge ring_clk); while (units_done < units && !bulk_abort);

    // an abandoned load leaves nothing in flight
    unit_queue.delete();
    while (pair_unit >= 0 || flight.size() > 0 && flight[flight.size() - 1].origin == FROM_BULK) @(negedge ring_clk);
    wait_edges(2);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

endmodule
