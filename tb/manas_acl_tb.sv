module manas_acl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acl_pkg::*;
  import acl_model::*;

  // design ports
  logic clk;
  logic rst_n;
  logic hdr_valid;
  logic [HDR_BITS-1:0] hdr_data;
  logic [LEN_BITS-1:0] hdr_len;
  wire hdr_ready;
  wire act_valid;
  wire [ACTION_BITS-1:0] act_action;
  wire [STAGES-1:0] act_hit;
  wire [STAGES*INDEX_BITS-1:0] act_index;
  logic tick;
  logic ring_clk;
  logic ring_rst_n;
  wire ring_in_valid;
  wire ring_in_sof;
  wire [15:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_sof;
  wire [15:0] ring_out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  manas_acl dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_len(hdr_len),
    .hdr_ready(hdr_ready),
    .act_valid(act_valid),
    .act_action(act_action),
    .act_hit(act_hit),
    .act_index(act_index),
    .tick(tick),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ring: master -> node 1 -> node 2 -> dut -> node 3 -> master when chained, else master -> dut -> master
  logic master_valid;
  logic master_sof;
  logic [15:0] master_data;
  logic nodes_rst_n;
  bit chain;
  wire node1_valid;
  wire node1_sof;
  wire [15:0] node1_data;
  wire node2_valid;
  wire node2_sof;
  wire [15:0] node2_data;
  wire node3_valid;
  wire node3_sof;
  wire [15:0] node3_data;

  ring_neighbour #(.SEED(11)) u_node1 (
    .clk(ring_clk), .rst_n(nodes_rst_n),
    .in_valid(master_valid), .in_sof(master_sof), .in_data(master_data),
    .out_valid(node1_valid), .out_sof(node1_sof), .out_data(node1_data)
  );

  ring_neighbour #(.SEED(23)) u_node2 (
    .clk(ring_clk), .rst_n(nodes_rst_n),
    .in_valid(node1_valid), .in_sof(node1_sof), .in_data(node1_data),
    .out_valid(node2_valid), .out_sof(node2_sof), .out_data(node2_data)
  );

  ring_neighbour #(.SEED(37)) u_node3 (
    .clk(ring_clk), .rst_n(nodes_rst_n),
    .in_valid(ring_out_valid), .in_sof(ring_out_sof), .in_data(ring_out_data),
    .out_valid(node3_valid), .out_sof(node3_sof), .out_data(node3_data)
  );

  assign ring_in_valid = chain ? node2_valid : master_valid;
  assign ring_in_sof = chain ? node2_sof : master_sof;
  assign ring_in_data = chain ? node2_data : master_data;

  wire back_valid = chain ? node3_valid : ring_out_valid;
  wire back_sof = chain ? node3_sof : ring_out_sof;
  wire [15:0] back_data = chain ? node3_data : ring_out_data;

  // run settings
  string test;
  real period_ns;
  real ring_period_ns;
  longint seed;
  longint watchdog_cycles;
  reference_model model;
  rule_book rules;
  rng random;

  longint cycle;
  longint ring_cycle;
  longint trace_from;
  longint trace_to;
  int errors;

  // reset bookkeeping
  bit reset_done;
  longint core_reset_fall;
  longint core_reset_rise;
  bit core_reset_active;
  longint ring_reset_fall;
  longint ring_reset_rise;
  bit ring_reset_active;
  longint last_ready_low;
  longint congested_until;
  longint ready_low_cycles;
  longint ready_low_streak;
  longint longest_ready_low;
  longint stall_events;
  longint walk_end;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // clocks

  initial begin
    clk = 0;
    ring_clk = 0;
    wait (period_ns > 0.0 && ring_period_ns > 0.0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.37 * period_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // packet source

  typedef struct {
    bit valid;
    bit [255:0] header;
    bit [13:0] length;
  } planned_t;

  planned_t plan [$];
  int generate_mode;
  int valid_percent;
  int hit_percent;
  int length_min;
  int length_max;
  bit all_hit;
  bit distinct_banks;
  bit configured [STAGES];
  bit avoid [STAGES][256];
  int candidates [STAGES][$];
  int focus_stage;
  int focus_rule;
  int focus_percent;
  int index_rule;
  int index_percent;

  localparam int GENERATE_IDLE = 0;
  localparam int GENERATE_RANDOM = 1;

  packet_t expected [$];
  result_t watched [longint];
  bit watching [longint];
  longint packet_seq;
  longint accepted_count;
  longint flushed_count;
  longint act_count;
  longint max_latency;
  bit ready_seen;

  // measurement window
  longint measure_start;
  longint measure_length;
  longint measured_packets;
  longint measured_updates;

  function automatic int bank_of(int s, int r);
    return ((r % 8) + 2 * s) % 8;
  endfunction

  function automatic int pick_rule(int s);
    int r;
    int tries;
    for (tries = 0; tries < 64; tries++) begin
      if (focus_percent > 0 && s == focus_stage && random.chance(focus_percent)) return focus_rule;
      if (index_percent > 0 && random.chance(index_percent)) return index_rule;
      if (candidates[s].size() > 0) r = candidates[s][random.range(0, candidates[s].size() - 1)];
      else if (rules.active_list[s].size() > 0) r = rules.active_list[s][random.range(0, rules.active_list[s].size() - 1)];
      else return -1;
      if (!avoid[s][r]) return r;
    end
    return -1;
  endfunction

  function automatic bit build_packet(output bit [255:0] header);
    int target [STAGES];
    bit [3:0] hit;
    bit [31:0] index;
    bit unknown;
    bit good;
    bit [7:0] banks;
    bit use_index;
    for (int attempt = 0; attempt < 40; attempt++) begin
      use_index = index_percent > 0 && random.chance(index_percent);
      for (int s = 0; s < STAGES; s++) begin
        if (!configured[s]) target[s] = -2;
        else if (use_index) target[s] = index_rule;
        else if (all_hit || random.chance(hit_percent)) target[s] = pick_rule(s);
        else target[s] = -1;
        if (use_index && avoid[s][index_rule]) target[s] = -1;
      end
      for (int retry = 0; retry < 6; retry++) begin
        header = rules.header_for(random, target, random.wide());
        model.lookup(header, hit, index, unknown);
        good = !unknown;
        banks = '0;
        for (int s = 0; s < STAGES; s++) begin
          if (target[s] >= 0 && !hit[s]) good = 0;
          if (target[s] == -1 && hit[s]) good = 0;
          if (hit[s] && avoid[s][index[8*s +: 8]]) good = 0;
          if (hit[s] && distinct_banks) begin
            if (banks[bank_of(s, int'(index[8*s +: 8]))]) good = 0;
            banks[bank_of(s, int'(index[8*s +: 8]))] = 1;
          end
        end
        if (good) return 1;
      end
    end
    return 0;
  endfunction

  function automatic void next_packet(output planned_t p);
    p.valid = 0;
    p.header = random.wide();
    p.length = 14'(random.next());
    if (plan.size() > 0) begin
      p = plan.pop_front();
      return;
    end
    if (generate_mode == GENERATE_IDLE) return;
    if (!random.chance(valid_percent)) return;
    p.valid = 1;
    p.length = 14'(random.range(length_min, length_max));
    if (!build_packet(p.header)) begin
      if (all_hit || distinct_banks) p.valid = 0;
    end
  endfunction

  // a header built now for a chosen target set, checked against the present rules
  function automatic bit header_for_targets(int target [STAGES], output bit [255:0] header);
    bit [3:0] hit;
    bit [31:0] index;
    bit unknown;
    bit good;
    for (int retry = 0; retry < 40; retry++) begin
      header = rules.header_for(random, target, random.wide());
      model.lookup(header, hit, index, unknown);
      good = !unknown;
      for (int s = 0; s < STAGES; s++) begin
        if (target[s] >= 0 && !(hit[s] && index[8*s +: 8] == 8'(target[s]))) good = 0;
        if (target[s] == -1 && hit[s]) good = 0;
      end
      if (good) return 1;
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    planned_t p;
    packet_t accepted;
    if (reset_done && hdr_valid && ready_seen) begin
      accepted.seq = packet_seq++;
      accepted.header = hdr_data;
      accepted.length = hdr_len;
      accepted.accept = cycle;
      accepted.optional = core_reset_active;
      expected.push_back(accepted);
      accepted_count++;
      if (cycle >= trace_from && cycle <= trace_to) $display("accept %0d: packet %0d length %0d", cycle, accepted.seq, accepted.length);
      if (cycle >= measure_start && cycle < measure_start + measure_length) measured_packets++;
    end
    if (reset_done && hdr_ready !== 1'b1) begin
      last_ready_low = cycle;
      ready_low_cycles++;
      ready_low_streak++;
      if (ready_low_streak > longest_ready_low) longest_ready_low = ready_low_streak;
      if (ready_seen) stall_events++;
    end else begin
      ready_low_streak = 0;
    end
    if (hdr_valid && !ready_seen && reset_done) begin
      // hold the offered header until it is taken
    end else if (reset_done) begin
      next_packet(p);
      hdr_valid = p.valid;
      hdr_data = p.header;
      hdr_len = p.length;
    end
    if (cycle >= trace_from && cycle <= trace_to && (hdr_ready === 1'b1) != ready_seen) $display("ready %0d: %b", cycle, hdr_ready);
    ready_seen = hdr_ready === 1'b1;
  end

  // results

  always @(negedge clk) begin
    result_t seen;
    packet_t p;
    string text;
    longint latency;
    bit done;
    if (reset_done && !core_reset_active && $isunknown({act_valid, hdr_ready}))
      fail("act_valid or hdr_ready unknown");
    if (act_valid === 1'b1 && reset_done) begin
      seen.action = act_action;
      seen.hit = act_hit;
      seen.index = act_index;
      act_count++;
      if (cycle >= trace_from && cycle <= trace_to && expected.size() > 0)
        $display("act %0d: packet %0d accepted %0d length %0d hit %b index %08h action %08h", cycle, expected[0].seq,
                 expected[0].accept, expected[0].length, seen.hit, seen.index, seen.action);
      if (cycle >= measure_start + HEADER_TO_ACTION && cycle < measure_start + HEADER_TO_ACTION + measure_length)
        measured_updates += $countones(act_hit);
      model.update_slack = cycle - last_ready_low < 300 || cycle < congested_until ? 300 : 0;
      done = 0;
      while (!done) begin
        if (expected.size() == 0) begin
          fail($sformatf("act_valid with no packet in flight (action %08h hit %b index %08h)", seen.action, seen.hit, seen.index));
          done = 1;
        end else begin
          p = expected.pop_front();
          if (watching.exists(p.accept)) watched[p.accept] = seen;
          text = model.check_act(p, seen, cycle);
          if (text == "") begin
            done = 1;
            latency = cycle - p.accept;
            if (last_ready_low < p.accept - 16 && !p.optional) begin
              if (latency > max_latency) max_latency = latency;
              if (latency > HEADER_TO_ACTION_LIMIT)
                fail($sformatf("packet %0d: header to action %0d cycles, limit %0d", p.seq, latency, HEADER_TO_ACTION_LIMIT));
            end
          end else if (!p.optional) begin
            crossing_latency : assert (!model.crossing_missed)
              else begin
                errors++;
                $error("crossing_latency: burst action missing at act_* more than %0d cycles after the crossing hit left its partition: %s",
                       CROSSING_LIMIT, text);
              end
            if (!model.crossing_missed) fail(text);
            done = 1;
          end
        end
      end
    end
    if (model.pending_reads.size() > 0) model.flush_reads(expected.size() > 0 ? expected[0].accept : cycle + 1);
    while (model.read_errors.size() > 0) fail(model.read_errors.pop_front());
  end

  // window ticks are scheduled ahead so that the model knows every close before any update near it
  localparam int TICK_LEAD = 40;
  longint tick_queue [$];
  int tick_mode;
  int tick_period;

  always @(negedge clk) begin
    longint edge_time;
    edge_time = cycle + TICK_LEAD;
    if (tick_mode == 1 && edge_time % tick_period == 0) begin
      tick_queue.push_back(edge_time);
      model.tick(edge_time);
      if (model.closes.size() > 0 && model.closes[$] == edge_time && edge_time >= trace_from && edge_time <= trace_to)
        $display("close %0d", edge_time);
    end
    if (tick_queue.size() > 0 && tick_queue[0] == cycle + 1) begin
      tick = 1;
      void'(tick_queue.pop_front());
    end else begin
      tick = 0;
    end
  end

  task automatic ticks_off();
    tick_mode = 0;
    wait (tick_queue.size() == 0);
    repeat (2) @(negedge clk);
  endtask

  task automatic ticks_on(int period);
    tick_period = period;
    tick_mode = 1;
  endtask

  // the periodic ticks stop, and one more comes gap cycles after the last of them
  task automatic ticks_off_then_one(int gap);
    longint edge_time;
    tick_mode = 0;
    edge_time = tick_queue.size() > 0 ? tick_queue[$] + gap : cycle + TICK_LEAD;
    tick_queue.push_back(edge_time);
    model.tick(edge_time);
    wait (tick_queue.size() == 0);
    repeat (2) @(negedge clk);
  endtask

  // periodic ticks with count edges left out, for as many fewer closes
  task automatic ticks_skip(int count);
    tick_mode = 0;
    repeat (count) @(negedge clk);
    tick_mode = 1;
  endtask

  // ring master

  class ring_frame;
    bit [16:0] flits [$];
    int tag;
    int gap;
  endclass

  ring_frame tx_queue [$];
  ring_frame tx_frame;
  bit trace_ring;
  int tx_gap;
  bit tx_hold;
  event tx_started;

  bit tag_busy [256];
  bit tag_done [256];
  bit tag_abandoned [256];
  // tags answered across a core reset rest a while, to expose a second response
  localparam int TAG_REST = 5000;
  longint tag_answered [256];
  bit [1:0] tag_status [256];
  bit [63:0] tag_data [256];
  longint tag_start [256];
  longint tag_finish [256];
  int tag_node [256];
  int next_tag;
  int ring_requests;
  bit dut_busy;

  bit [16:0] rx_flits [$];
  bit rx_active;
  ring_frame returned [$];
  int stray_flits;

  bit [16:0] tx_flits [$];
  bit tx_busy;

  always @(negedge ring_clk) begin
    if (!tx_busy && tx_gap == 0 && tx_queue.size() > 0 && !tx_hold) begin
      tx_frame = tx_queue.pop_front();
      tx_flits = tx_frame.flits;
      tx_gap = tx_frame.gap;
      tx_busy = 1;
      if (tx_frame.tag >= 0) tag_start[tx_frame.tag] = cycle;
      if (trace_ring) $display("ring %0d frame of %0d flits, tag %0d", ring_cycle, tx_flits.size(), tx_frame.tag);
      -> tx_started;
    end
    if (tx_busy) begin
      {master_sof, master_data} = tx_flits.pop_front();
      master_valid = 1;
      if (tx_flits.size() == 0) tx_busy = 0;
    end else begin
      master_valid = 0;
      master_sof = 0;
      master_data = 16'(random.next());
      if (tx_gap > 0) tx_gap--;
    end
  end

  task automatic finish_frame();
    ring_frame frame;
    int tag;
    if (!rx_active) return;
    rx_active = 0;
    frame = new();
    frame.flits = rx_flits;
    frame.tag = -1;
    if (frame.flits[0][11:10] == 2'd2) begin
      tag = int'(frame.flits[0][7:0]);
      if (frame.flits.size() != 5 || frame.flits[0][15:12] != 0) begin
        fail($sformatf("malformed response frame of %0d flits, first %04h", frame.flits.size(), frame.flits[0][15:0]));
      end else if (tag_abandoned[tag]) begin
        fail($sformatf("response with tag %0d, owed to a node that was reset since", tag));
      end else if (!tag_busy[tag] && cycle - tag_answered[tag] < TAG_REST) begin
        fail($sformatf("second response with tag %0d, whose request was answered with status %0d", tag, tag_status[tag]));
      end else if (!tag_busy[tag] || tag_done[tag]) begin
        fail($sformatf("response with tag %0d, which no request waits for", tag));
      end else begin
        tag_status[tag] = frame.flits[0][9:8];
        tag_data[tag] = {frame.flits[1][15:0], frame.flits[2][15:0], frame.flits[3][15:0], frame.flits[4][15:0]};
        tag_finish[tag] = cycle;
        tag_done[tag] = 1;
      end
    end else begin
      returned.push_back(frame);
    end
  endtask

  always @(negedge ring_clk) begin
    if (back_valid === 1'b1 && reset_done) begin
      if (back_sof) begin
        finish_frame();
        rx_flits.delete();
        rx_active = 1;
        rx_flits.push_back({1'b1, back_data});
      end else if (rx_active) begin
        rx_flits.push_back({1'b0, back_data});
      end else begin
        stray_flits++;
        if (!ring_reset_active) fail($sformatf("ring flit %04h outside any frame", back_data));
      end
    end else begin
      finish_frame();
    end
  end

  function automatic int allocate_tag();
    for (int i = 0; i < 256; i++) begin
      next_tag = (next_tag + 1) % 256;
      if (!tag_busy[next_tag] && !tag_abandoned[next_tag] && cycle - tag_answered[next_tag] >= TAG_REST) begin
        tag_busy[next_tag] = 1;
        tag_done[next_tag] = 0;
        return next_tag;
      end
    end
    return -1;
  endfunction

  function automatic ring_frame request_frame(bit write, bit [15:0] address, bit [63:0] data, int hops, int tag);
    ring_frame frame;
    frame = new();
    frame.tag = tag;
    frame.gap = 0;
    frame.flits.push_back({1'b1, 4'(hops), 2'(write), 2'b00, 8'(tag)});
    frame.flits.push_back({1'b0, address});
    if (write) begin
      frame.flits.push_back({1'b0, data[63:48]});
      frame.flits.push_back({1'b0, data[47:32]});
      frame.flits.push_back({1'b0, data[31:16]});
      frame.flits.push_back({1'b0, data[15:0]});
    end
    return frame;
  endfunction

  function automatic int dut_hops();
    return chain ? 2 : 0;
  endfunction

  // waits for the response of a tag; gives up after limit clk cycles
  task automatic wait_tag(int tag, int limit, output bit got);
    longint deadline;
    deadline = cycle + limit;
    got = 0;
    while (!tag_done[tag] && cycle < deadline && !tag_abandoned[tag]) @(negedge clk);
    got = tag_done[tag];
  endtask

  // one access to the design; the model follows it
  task automatic dut_access(bit write, bit [15:0] address, bit [63:0] data, output bit [1:0] status, output bit [63:0] read_data);
    int tag;
    bit got;
    ring_frame frame;
    string text;
    while (dut_busy) @(negedge clk);
    dut_busy = 1;
    ring_requests++;
    tag = allocate_tag();
    tag_node[tag] = 0;
    frame = request_frame(write, address, data, dut_hops(), tag);
    frame.gap = 1;
    model.request_sent(write, address, data, cycle);
    tag_start[tag] = cycle;
    tx_queue.push_back(frame);
    wait_tag(tag, 4000, got);
    status = 2'd3;
    read_data = '0;
    if (!got) begin
      if (!tag_abandoned[tag]) fail($sformatf("no response to %s of %04h (tag %0d)", write ? "write" : "read", address, tag));
      if (write) model.write_aborted(address, cycle);
    end else begin
      status = tag_status[tag];
      read_data = tag_data[tag];
      if (status == 2'd1) begin
        if (core_reset_fall < tag_start[tag] - 8 && core_reset_rise < tag_start[tag] - 400)
          fail($sformatf("%s of %04h answered 'aborted by a reset' with no core reset since it was sent", write ? "write" : "read", address));
        if (read_data != 0) fail($sformatf("aborted response carries data %016h", read_data));
        if (write) model.write_aborted(address, tag_finish[tag]);
      end else if (write) begin
        text = model.write_done(address, data, status, read_data, tag_start[tag], tag_finish[tag]);
        if (text != "") fail(text);
      end else begin
        text = model.read_done(address, status, read_data, tag_start[tag], tag_finish[tag]);
        if (text != "") fail(text);
      end
    end
    tag_busy[tag] = 0;
    dut_busy = 0;
  endtask

  task automatic write_register(bit [15:0] address, bit [63:0] data);
    bit [1:0] status;
    bit [63:0] read_data;
    dut_access(1, address, data, status, read_data);
  endtask

  task automatic read_register(bit [15:0] address, output bit [63:0] data);
    bit [1:0] status;
    dut_access(0, address, '0, status, data);
  endtask

  task automatic check_register(bit [15:0] address);
    bit [63:0] data;
    read_register(address, data);
  endtask

  // configuration tasks

  task automatic load_staging(int s, bit [255:0] word);
    for (int piece = 0; piece < 4; piece++) begin
      if (!model.staging_known[s][piece] || model.staging[s][64*piece +: 64] != word[64*piece +: 64])
        write_register(match_address(s, piece), word[64*piece +: 64]);
    end
  endtask

  task automatic write_field_word(int s, int f, int v, bit [255:0] word);
    load_staging(s, word);
    write_register(match_address(s, 'h400 + 64 * f + v), '0);
  endtask

  task automatic write_action(int s, int r);
    bit [31:0] normal;
    bit [31:0] burst;
    normal = 32'(random.next());
    burst = ~normal ^ 32'(random.range(1, 1 << 20));
    write_register(match_address(s, 'h800 + r), {burst, normal});
  endtask

  task automatic write_enable(int s, bit [255:0] enable);
    for (int piece = 0; piece < 4; piece++) begin
      if (model.enable[s][64*piece +: 64] != enable[64*piece +: 64])
        write_register(match_address(s, 'h20 + piece), enable[64*piece +: 64]);
    end
  endtask

  function automatic bit [255:0] active_mask(int s);
    bit [255:0] mask;
    mask = '0;
    for (int i = 0; i < rules.active_list[s].size(); i++) mask[rules.active_list[s][i]] = 1;
    return mask;
  endfunction

  // the words of every key value in every field SRAM are written before a rule is enabled
  task automatic setup_stage(int s);
    bit [255:0] words [$];
    bit done [$];
    longint begin_cycle;
    int writes;
    begin_cycle = cycle;
    writes = ring_requests;
    for (int f = 0; f < FIELDS; f++) write_register(match_address(s, 'h10 + f), 64'(rules.offset[s][f]));
    for (int f = 0; f < FIELDS; f++) begin
      int values [$];
      rules.field_values(s, f, values);
      words.delete();
      done.delete();
      foreach (values[k]) begin
        words.push_back(rules.word(s, f, values[k]));
        done.push_back(0);
      end
      foreach (values[k]) begin
        if (!done[k]) begin
          load_staging(s, words[k]);
          for (int u = k; u < values.size(); u++) begin
            if (!done[u] && words[u] == words[k]) begin
              write_register(match_address(s, 'h400 + 64 * f + values[u]), '0);
              done[u] = 1;
            end
          end
        end
      end
    end
    for (int i = 0; i < rules.active_list[s].size(); i++) write_action(s, rules.active_list[s][i]);
    write_enable(s, active_mask(s));
    configured[s] = 1;
    note($sformatf("stage %0d set up with %0d rules in %0d cycles and %0d requests", s, rules.active_list[s].size(),
                   cycle - begin_cycle, ring_requests - writes));
  endtask

  // a distinct rule of a stage that headers can hit
  bit chosen_rule [STAGES][256];

  function automatic int choose_rule(int s);
    int r;
    for (int tries = 0; tries < 200; tries++) begin
      r = rules.active_list[s][random.range(0, rules.active_list[s].size() - 1)];
      if (!chosen_rule[s][r] && rules.hittable(random, s, r)) begin
        chosen_rule[s][r] = 1;
        return r;
      end
    end
    errors++;
    $display("BENCH FAIL at cycle %0d: no rule of stage %0d can be hit", cycle, s);
    return rules.active_list[s][0];
  endfunction

  // rules of a stage share one 64-rule piece, so that a field word differs from the next in one piece
  int rule_window [STAGES];

  task automatic make_rules(int s, int count, int ternary_percent, int reject_percent);
    int r;
    while (rules.active_list[s].size() < count) begin
      r = rule_window[s] + random.range(0, 63);
      if (r < RULES && !rules.active[s][r]) rules.make_rule(random, s, r, ternary_percent, reject_percent);
    end
  endtask

  task automatic set_threshold(int s, int r, bit [31:0] value);
    write_register(counter_address(2, s, r), 64'(value));
  endtask

  task automatic set_window(int length);
    write_register({3'd0, 13'h1}, 64'(length));
  endtask

  // (re)installs a rule in the order that keeps lookups whole: enable off, words, action, clear, threshold, enable on
  task automatic install_rule(int s, int r, bit [31:0] new_threshold);
    bit [255:0] enable;
    bit [255:0] word;
    enable = model.enable[s];
    enable[r] = 0;
    write_enable(s, enable);
    for (int f = 0; f < FIELDS; f++) begin
      int values [$];
      rules.field_values(s, f, values);
      foreach (values[k]) begin
        int v;
        v = values[k];
        word = model.field[s][f][v];
        word[r] = rules.accepts(s, r, f, v);
        if (word != model.field[s][f][v] || !model.field_known[s][f][v]) write_field_word(s, f, v, word);
      end
    end
    write_action(s, r);
    write_register(counter_address(3, s, r), '0);
    if (new_threshold != ALL_ONES) set_threshold(s, r, new_threshold);
    enable[r] = rules.active[s][r];
    write_enable(s, enable);
  endtask

  // traffic control

  task automatic traffic(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int idle;
    generate_mode = GENERATE_IDLE;
    wait (plan.size() == 0);
    idle = 0;
    while (idle < 40) begin
      @(negedge clk);
      if (expected.size() == 0 && !hdr_valid) idle++;
      else idle = 0;
    end
  endtask

  task automatic default_traffic();
    generate_mode = GENERATE_RANDOM;
    valid_percent = 100;
    hit_percent = 80;
    length_min = 40;
    length_max = 9600;
    all_hit = 0;
    distinct_banks = 0;
    focus_percent = 0;
    index_percent = 0;
    for (int s = 0; s < STAGES; s++) begin
      candidates[s].delete();
      for (int r = 0; r < 256; r++) avoid[s][r] = 0;
    end
  endtask

  // final exact read-back of counters, once traffic has drained
  task automatic read_counters(int count, int burst_count);
    int s;
    int r;
    int hot [$];
    bit [63:0] data;
    for (int e = 0; e < ENTRIES; e++) begin
      if (model.history[e].size() > 1) hot.push_back(e);
    end
    hot.shuffle();
    for (int i = 0; i < count && i < hot.size(); i++) begin
      s = hot[i] / 256;
      r = hot[i] % 256;
      read_register(counter_address(0, s, r), data);
      if (data != model.counter_word(s, r))
        fail($sformatf("final counter stage %0d rule %0d: %016h, expected %016h", s, r, data, model.counter_word(s, r)));
      if (i < burst_count) read_register(counter_address(1, s, r), data);
    end
  endtask

  // resets

  task automatic core_reset(real low_ns);
    core_reset_fall = cycle;
    core_reset_active = 1;
    foreach (expected[i]) expected[i].optional = 1;
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
    core_reset_rise = cycle;
  endtask

  // the design drops hdr_ready within a few cycles of the pin and holds it low through the walk
  task automatic core_reset_checked(real low_ns, real gap_ns = 0.0);
    longint fall;
    longint rise;
    longint ready_again;
    fall = cycle;
    core_reset(low_ns);
    if (gap_ns > 0.0) begin
      #(gap_ns);
      core_reset(low_ns);
    end
    rise = cycle;
    while (hdr_ready === 1'b1 && cycle < fall + 30) @(negedge clk);
    if (hdr_ready === 1'b1) fail("hdr_ready never fell after the core reset");
    else note($sformatf("hdr_ready low %0d cycles after the reset pin fell", cycle - fall));
    while (hdr_ready !== 1'b1 && cycle < rise + 2000) begin
      @(negedge clk);
      if (act_valid === 1'b1 && cycle > fall + 30) fail("act_valid during the reset walk");
    end
    ready_again = cycle;
    walk_end = cycle;
    // the reset flushed every packet accepted before it
    flushed_count += expected.size();
    expected.delete();
    model.core_reset(cycle);
    for (int s = 0; s < STAGES; s++) configured[s] = 0;
    core_reset_active = 0;
    if (cycle >= rise + 2000) fail("hdr_ready never rose after the core reset");
    else if (ready_again - rise < BANK_ENTRIES) fail($sformatf("hdr_ready rose %0d cycles after the reset, before a walk of %0d entries", ready_again - rise, BANK_ENTRIES));
    else note($sformatf("core reset of %.1f ns: hdr_ready back %0d cycles after the pin rose", low_ns, ready_again - rise));
  endtask

  // pins and ring flits as the design samples them, counted in edges of each clock
  longint clk_edges = 0;
  realtime clk_edge_time;
  int core_low_run = 0;
  longint core_first_low = -100;
  longint core_last_low = -100;
  longint raise_edges [$];
  longint raise_ring [$];
  bit ready_before_raise;
  longint ring_edges = 0;
  realtime ring_edge_time;
  longint ring_last_low = -100;
  longint ring_edge_clk [1024];
  int flits_left = 0;
  int frame_tag;
  longint sof_edge [256];
  longint last_flit_edge [256];
  longint last_flit_clk [256];
  longint last_request_clk = -100;
  realtime core_pin_fall;
  realtime ring_pin_fall;

  // the raise is the fourth clk edge after rst_n falls, where hdr_ready falls unless it was low already
  always @(posedge clk) begin
    clk_edges++;
    clk_edge_time = $realtime;
    if (reset_done && clk_edges == core_first_low + 4 && ready_before_raise && hdr_ready !== 1'b0)
      fail("hdr_ready did not fall at the fourth clk edge after rst_n fell");
    if (rst_n === 1'b0) begin
      if (core_low_run == 0) core_first_low = clk_edges;
      core_low_run++;
      core_last_low = clk_edges;
    end else begin
      core_low_run = 0;
    end
    if (clk_edges == core_first_low + 3) begin
      raise_edges.push_back(clk_edges);
      raise_ring.push_back(ring_edges);
      ready_before_raise = hdr_ready === 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_time = $realtime;
    ring_edge_clk[ring_edges % 1024] = clk_edges;
    if (ring_rst_n === 1'b0) ring_last_low = ring_edges;
    if (ring_in_valid === 1'b1 && ring_in_sof === 1'b1) begin
      flits_left = 0;
      if (ring_in_data[15:11] == 5'd0) begin
        frame_tag = int'(ring_in_data[7:0]);
        flits_left = ring_in_data[10] ? 5 : 1;
        sof_edge[frame_tag] = ring_edges;
      end
    end else if (ring_in_valid === 1'b1 && flits_left > 0) begin
      flits_left--;
      if (flits_left == 0) begin
        last_flit_edge[frame_tag] = ring_edges;
        last_flit_clk[frame_tag] = clk_edges;
        last_request_clk = clk_edges;
      end
    end else begin
      flits_left = 0;
    end
  end

  // legal pulses only
  always @(rst_n) begin
    if (rst_n === 1'b0) core_pin_fall = $realtime;
    else if (reset_done && $realtime - core_pin_fall < 2.0 * period_ns - 0.001)
      fail($sformatf("rst_n held low %.3f ns, under two clk periods", $realtime - core_pin_fall));
  end

  always @(ring_rst_n) begin
    if (ring_rst_n === 1'b0) ring_pin_fall = $realtime;
    else if (reset_done && $realtime - ring_pin_fall < 2.0 * ring_period_ns - 0.001)
      fail($sformatf("ring_rst_n held low %.3f ns, under two ring_clk periods", $realtime - ring_pin_fall));
  end

  // returns a tenth of a period after ring edge target
  task automatic wait_ring_edge(longint target);
    while (ring_edges < target) begin
      @(posedge ring_clk);
      #(0.1 * ring_period_ns);
    end
  endtask

  // frames back to back, each followed by its gap, the first sampled by the design at ring edge first
  task automatic send_frames_at(ring_frame frames [$], longint first);
    tx_hold = 1;
    wait_ring_edge(first - 1);
    if (tx_busy || tx_gap != 0 || tx_queue.size() > 0) fail("ring master busy when a timed frame was due");
    foreach (frames[i]) tx_queue.push_back(frames[i]);
    tx_hold = 0;
  endtask

  // a read placed at one ring edge, checked against the model
  task automatic placed_read(bit [15:0] address, longint at, output bit [1:0] status, output bit [63:0] data, output longint taken_at);
    ring_frame frames [$];
    int tag;
    bit got;
    string text;
    ring_requests++;
    tag = allocate_tag();
    tag_node[tag] = 0;
    sof_edge[tag] = -1;
    frames.push_back(request_frame(0, address, '0, dut_hops(), tag));
    tag_start[tag] = cycle;
    send_frames_at(frames, at);
    wait_tag(tag, 4000, got);
    taken_at = sof_edge[tag];
    status = 2'd3;
    data = '0;
    if (!got) begin
      fail($sformatf("no response to the read of %04h placed at ring edge %0d", address, at));
    end else begin
      status = tag_status[tag];
      data = tag_data[tag];
      text = model.read_done(address, status, data, tag_start[tag], tag_finish[tag]);
      if (text != "") fail(text);
    end
    tag_busy[tag] = 0;
  endtask

  task automatic ring_reset(int low_ring_cycles);
    ring_reset_fall = cycle;
    ring_reset_active = 1;
    ring_rst_n = 0;
    repeat (low_ring_cycles) @(negedge ring_clk);
    #(0.3 * ring_period_ns);
    ring_rst_n = 1;
    ring_reset_rise = cycle;
    for (int i = 0; i < 256; i++) begin
      if (tag_busy[i] && !tag_done[i] && tag_node[i] == 0) tag_abandoned[i] = 1;
    end
  endtask

  // A write whose last flit the node samples in the first clk cycle after a core reset of exactly two
  // periods, or in the cycle after that, where the interval ends if the reset synchronizer adds an edge.
  // The event reaches the node after the flit, so the write is answered with status 1 and never made.
  task automatic core_reset_minimum(int s, bit late, bit busy);
    ring_frame frames [$];
    planned_t header;
    int tag;
    longint last;
    realtime flit_time;
    realtime clock_edge;
    realtime fall_time;
    bit got;
    bit [63:0] data;
    string where;
    where = $sformatf("write ending %s a two-period core reset%s", late ? "a cycle late after" : "in the first cycle after",
                      busy ? " in traffic" : "");
    write_register({3'd0, 13'h0}, 64'(random.range(1, 32'h7fff_ffff)));
    if (busy) begin
      default_traffic();
      traffic(200);
    end else begin
      drain();
    end

    // frame and pin placed against each other
    while (dut_busy) @(negedge clk);
    dut_busy = 1;
    ring_requests++;
    tag = allocate_tag();
    tag_node[tag] = 0;
    last_flit_clk[tag] = -1;
    frames.push_back(request_frame(1, {3'd0, 13'h0}, 64'(random.range(1, 32'h7fff_ffff)), dut_hops(), tag));
    wait_ring_edge(ring_edges + 1);
    last = ring_edges + 8;
    flit_time = ring_edge_time + (last - ring_edges) * ring_period_ns;
    clock_edge = clk_edge_time + $floor((flit_time - clk_edge_time) / period_ns) * period_ns;
    fall_time = clock_edge - (late ? 5.7 : 4.7) * period_ns;
    fork
      send_frames_at(frames, last - 5);
      begin
        #(fall_time - $realtime);
        core_reset_checked(2.0 * period_ns);

        // the header offered through the walk is taken in the first cycle of hdr_ready
        @(negedge clk);
        #(0.1 * period_ns);
        if (expected.size() != 1 || expected[0].accept != walk_end + 1)
          fail($sformatf("%s: no header accepted in the first cycle of hdr_ready, cycle %0d", where, walk_end + 1));
      end
      if (!busy) begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        repeat (20) @(negedge clk);
        header.valid = 1;
        header.header = random.wide();
        header.length = 14'(random.range(64, 1500));
        plan.push_back(header);
      end
    join

    // answered with status 1, never made
    wait_tag(tag, 3000, got);
    if (core_last_low - core_first_low != 1)
      fail($sformatf("%s: rst_n sampled low at %0d clk edges, expected 2", where, core_last_low - core_first_low + 1));
    if (last_flit_clk[tag] != core_last_low + (late ? 4 : 3))
      fail($sformatf("%s: last flit sampled after clk edge %0d, expected %0d", where, last_flit_clk[tag], core_last_low + (late ? 4 : 3)));
    if (!got) fail({where, ": no response"});
    else if (tag_status[tag] != 2'd1 || tag_data[tag] != 0)
      fail($sformatf("%s: answered status %0d data %016h, expected status 1", where, tag_status[tag], tag_data[tag]));
    tag_answered[tag] = cycle;
    tag_busy[tag] = 0;
    dut_busy = 0;
    peek_register({3'd0, 13'h0}, data);
    if (data != 0) fail($sformatf("%s: default action reads %016h after the walk, expected the reset value 0", where, data));

    // profiles and enables back
    for (int f = 0; f < FIELDS; f++) write_register(match_address(s, 'h10 + f), 64'(rules.offset[s][f]));
    write_enable(s, active_mask(s));
    configured[s] = 1;
    traffic(100);
  endtask

  // A ring reset of exactly two ring_clk periods. The first frame start after the interval is taken, at
  // the third edge after the pin's last low sample, or at the fourth where a synchronizer that adds an
  // edge would end the interval, and a frame start at the edge before that is ignored. In traffic,
  // frames for the next node straddle the pin and the interval.
  task automatic ring_reset_minimum(bit late, bit busy);
    ring_frame frames [$];
    ring_frame frame;
    int early;
    int probe;
    longint fall;
    longint limit;
    longint acts_before;
    bit got;
    string text;
    string where;
    where = $sformatf("frame start %s a two-period ring reset%s", late ? "a cycle late after" : "in the first cycle after",
                      busy ? " in traffic" : "");
    while (dut_busy) @(negedge clk);
    dut_busy = 1;
    tx_hold = 1;
    wait (!tx_busy);
    repeat (3) @(negedge ring_clk);
    wait_ring_edge(ring_edges + 1);
    fall = ring_edges + 6;

    // through frames, an early read and the probe
    early = -1;
    if (busy) begin
      frame = request_frame(1, match_address(1, 0), 64'(random.next()), dut_hops() + 1, 0);
      frame.tag = -1;
      frame.gap = late ? 1 : 0;
      frames.push_back(frame);
      if (!late) begin
        frame = request_frame(0, match_address(1, 1), '0, dut_hops() + 1, 0);
        frame.tag = -1;
        frames.push_back(frame);
      end
    end
    if (late) begin
      early = allocate_tag();
      tag_node[early] = 0;
      sof_edge[early] = -1;
      frames.push_back(request_frame(0, {3'd0, 13'h0}, '0, dut_hops(), early));
    end
    ring_requests++;
    probe = allocate_tag();
    tag_node[probe] = 0;
    sof_edge[probe] = -1;
    frames.push_back(request_frame(0, {3'd0, 13'h0}, '0, dut_hops(), probe));

    fork
      send_frames_at(frames, busy ? fall - 3 : late ? fall + 4 : fall + 5);
      begin
        wait_ring_edge(fall);
        #(0.2 * ring_period_ns);
        ring_reset_fall = cycle;
        ring_reset_active = 1;
        acts_before = act_count;
        ring_rst_n = 0;
        #(2.0 * ring_period_ns);
        ring_rst_n = 1;
        ring_reset_rise = cycle;
      end
      // nothing leaves the node before the probe's response
      if (!busy) begin
        wait_ring_edge(fall + 3);
        limit = cycle + 4000;
        while (ring_out_valid !== 1'b1 && cycle < limit) @(negedge ring_clk);
        if (ring_out_sof !== 1'b1 || ring_out_data[11:10] != 2'd2 || ring_out_data[7:0] != 8'(probe))
          fail($sformatf("%s: ring_out_valid high before the probe's response, flit %04h", where, ring_out_data));
      end
    join

    wait_tag(probe, 4000, got);
    if (ring_last_low != fall + 2) fail($sformatf("%s: ring_rst_n sampled low up to ring edge %0d, expected %0d", where, ring_last_low, fall + 2));
    if (sof_edge[probe] != ring_last_low + (late ? 4 : 3))
      fail($sformatf("%s: frame start sampled at ring edge %0d, expected %0d", where, sof_edge[probe], ring_last_low + (late ? 4 : 3)));
    if (!got) begin
      fail({where, ": not taken"});
    end else begin
      text = model.read_done({3'd0, 13'h0}, tag_status[probe], tag_data[probe], tag_start[probe], tag_finish[probe]);
      if (text != "") fail({where, ": ", text});
    end
    tag_busy[probe] = 0;
    if (late) begin
      if (sof_edge[early] != ring_last_low + 2)
        fail($sformatf("%s: early frame start sampled at ring edge %0d, expected %0d", where, sof_edge[early], ring_last_low + 2));
      if (tag_done[early]) fail($sformatf("%s: frame start at the last edge of the interval was taken", where));
      tag_abandoned[early] = 1;
    end
    if (busy && act_count - acts_before < 20) fail({where, ": packet traffic stopped"});
    ring_reset_active = 0;
    dut_busy = 0;
  endtask

  always @(negedge ring_clk) begin
    if (trace_ring) begin
      if (master_valid) $display("ring %0d cycle %0d master %0d %04h", ring_cycle, cycle, master_sof, master_data);
      if (chain && node1_valid) $display("ring %0d node1 %0d %04h", ring_cycle, node1_sof, node1_data);
      if (ring_in_valid) $display("ring %0d dut in %0d %04h", ring_cycle, ring_in_sof, ring_in_data);
      if (ring_out_valid) $display("ring %0d dut out %0d %04h", ring_cycle, ring_out_sof, ring_out_data);
      if (chain && node3_valid) $display("ring %0d node3 %0d %04h", ring_cycle, node3_sof, node3_data);
    end
  end

  // while the ring node is in reset its output stays low
  always @(negedge ring_clk) begin
    static int low_edges = 0;
    if (ring_rst_n === 1'b0) low_edges++;
    else low_edges = 0;
    if (low_edges > 3 && ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring node is in reset");
  end

  // tests

  task automatic start_common();
    // flops start in any state, so the design's assertions wait until the reset has reached every unit
    $assertoff;
    rst_n = 0;
    ring_rst_n = 0;
    nodes_rst_n = 0;
    hdr_valid = 0;
    hdr_data = '0;
    hdr_len = '0;
    tick = 0;
    scan_en = 0;
    scan_in = '0;
    master_valid = 0;
    master_sof = 0;
    master_data = '0;
    repeat (20) @(negedge clk);
    $asserton;
    #(0.2 * period_ns);
    rst_n = 1;
    ring_rst_n = 1;
    nodes_rst_n = 1;
    @(negedge clk);
    reset_done = 1;
    model.core_reset(cycle);
    core_reset_rise = cycle;
    while (hdr_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > 3000) begin
        fail("hdr_ready never rose after reset");
        return;
      end
    end
    note($sformatf("hdr_ready rose %0d cycles after reset", cycle - core_reset_rise));
    if (cycle - core_reset_rise < BANK_ENTRIES) fail("hdr_ready rose before the reset walk could end");
    ready_low_cycles = 0;
    ready_low_streak = 0;
    longest_ready_low = 0;
    stall_events = 0;
    rules.place_fields(random, 5);
    for (int k = 0; k < STAGES; k++) rule_window[k] = 64 * random.range(0, (RULES - 1) / 64);
    default_traffic();
    generate_mode = GENERATE_IDLE;
  endtask

  task automatic finish_common();
    drain();
    read_counters(6, 3);
    drain();
    repeat (20) @(negedge clk);
    if (model.pending_reads.size() > 0) begin
      model.flush_reads(cycle + 1000000);
      while (model.read_errors.size() > 0) fail(model.read_errors.pop_front());
    end
    note($sformatf("packets %0d, acts %0d, updates %0d, burst actions %0d (required %0d), max header to action %0d, stall cycles %0d",
                   accepted_count, act_count, model.updates_counted, model.burst_seen, model.burst_required, max_latency, ready_low_cycles));
    if (model.crossing_samples > 0)
      note($sformatf("crossing to burst action: %0d to %0d cycles from the hit leaving its partition (%0d crossings)",
                     model.crossing_fastest, model.crossing_slowest, model.crossing_samples));
    if (accepted_count != act_count + flushed_count)
      fail($sformatf("%0d packets accepted, %0d acts and %0d flushed by resets", accepted_count, act_count, flushed_count));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // as many rules on every bank, so that random hits load the banks evenly
  task automatic make_balanced_rules(int s, int per_bank, int ternary_percent, int reject_percent);
    int r;
    for (int residue = 0; residue < 8; residue++) begin
      for (int k = 0; k < per_bank; k++) begin
        do r = rule_window[s] + residue + 8 * random.range(0, 7); while (r >= RULES || rules.active[s][r]);
        rules.make_rule(random, s, r, ternary_percent, reject_percent);
      end
    end
  endtask

  task automatic run_workload();
    for (int s = 0; s < STAGES; s++) make_balanced_rules(s, 2, 10, 10);
    for (int s = 0; s < STAGES; s++) setup_stage(s);
    write_register({3'd0, 13'h0}, 64'(random.next()) & 64'hffff_ffff);
    set_window(50);
    ticks_on(4);
    default_traffic();
    all_hit = 1;
    length_min = 64;
    length_max = 9216;
    traffic(200);
    measure_start = cycle + 1;
    measure_length = 4000;
    traffic(4000 + HEADER_TO_ACTION + 20);
    begin
      real packets_per_cycle;
      real updates_per_cycle;
      packets_per_cycle = real'(measured_packets) / real'(measure_length);
      updates_per_cycle = real'(measured_updates) / real'(measure_length);
      $display("FIGURE packets_per_cycle %.4f", packets_per_cycle);
      $display("FIGURE updates_per_cycle %.4f", updates_per_cycle);
      if (packets_per_cycle < 0.999) fail($sformatf("packets per cycle %.4f, below 0.999", packets_per_cycle));
      if (updates_per_cycle < 3.996) fail($sformatf("updates per cycle %.4f, below 3.996", updates_per_cycle));
    end
    drain();
    ticks_off();
    // every counter that traffic touched, so that a word corrupted in any queue place shows
    read_counters(ENTRIES, 8);
  endtask

  task automatic run_same_index();
    int x;
    for (int s = 1; s < STAGES; s++) rule_window[s] = rule_window[0];
    x = rule_window[0] + random.range(0, 63);
    if (x >= RULES) x = RULES - 1;
    for (int s = 0; s < STAGES; s++) begin
      rules.make_rule(random, s, x, 0, 0);
      make_rules(s, 12, 0, 10);
    end
    for (int s = 0; s < STAGES; s++) setup_stage(s);
    default_traffic();
    all_hit = 1;
    index_rule = x;
    index_percent = 100;
    length_min = 64;
    length_max = 1518;
    traffic(100);
    measure_start = cycle + 1;
    measure_length = 1500;
    traffic(1500 + HEADER_TO_ACTION + 20);
    begin
      real packets_per_cycle;
      packets_per_cycle = real'(measured_packets) / real'(measure_length);
      note($sformatf("rule %0d hit in every stage: %.4f packets and %.4f updates per cycle", x,
                     packets_per_cycle, real'(measured_updates) / real'(measure_length)));
      if (packets_per_cycle < 0.999) fail($sformatf("one index in every stage: %.4f packets per cycle, below 0.999", packets_per_cycle));
    end
    index_percent = 30;
    traffic(1000);
    drain();
    for (int s = 0; s < STAGES; s++) begin
      bit [63:0] data;
      read_register(counter_address(0, s, x), data);
      if (data != model.counter_word(s, x)) fail($sformatf("stage %0d rule %0d counter %016h, expected %016h", s, x, data, model.counter_word(s, x)));
    end
  endtask

  // Field reads. Each stage takes the field values of three headers in its own field SRAM words: rule k
  // accepts only those of header k, and a catch-all rule above them accepts all three. A header then
  // hits rule k in every stage, and one that takes a single field from another header hits the
  // catch-all in that stage alone. Sent back to back, they show a field SRAM that reads for a
  // neighbouring header or keeps a stale or unwritten word. The test rewrites the profiles and field
  // words under the run's rule set, so it comes last in its run.
  localparam int FIELD_HEADERS = 3;
  bit [255:0] field_header [FIELD_HEADERS];
  int field_rule [STAGES][FIELD_HEADERS + 1];
  bit [5:0] field_offset [STAGES][FIELDS];

  typedef struct {
    int base;
    int stage;
    int field;
    int donor;
  } field_case_t;

  function automatic bit [5:0] field_value(bit [255:0] header, int s, int f);
    bit [257:0] padded;
    padded = {2'b00, header};
    return padded[4 * int'(model.profile[s][f]) +: 6];
  endfunction

  // an entry that no traffic of the run has touched, with no threshold and no burst flag
  function automatic bit untouched_rule(int s, int r);
    int e;
    e = s * 256 + r;
    return r < RULES && !rules.active[s][r] && !model.enable[s][r] && model.threshold[e] == ALL_ONES &&
           !model.threshold_busy[e] && model.history[e].size() == 1 && model.history[e][0].packets == 0;
  endfunction

  // four rules of one residue in one piece per stage, so that every stage updates a bank of its own
  function automatic bit choose_field_rules();
    int first;
    int residue;
    int found;
    first = random.range(0, 7);
    for (int step = 0; step < 8; step++) begin
      residue = (first + step) % 8;
      found = 0;
      for (int s = 0; s < STAGES; s++) begin
        bit placed;
        placed = 0;
        for (int piece = 0; piece < 4 && !placed; piece++) begin
          int free [$];
          for (int m = 0; m < 8; m++) if (untouched_rule(s, 64 * piece + 8 * m + residue)) free.push_back(64 * piece + 8 * m + residue);
          if (free.size() > FIELD_HEADERS) begin
            free.shuffle();
            free = free[0:FIELD_HEADERS];
            free.sort();
            // the catch-all takes the highest index, so that it never shadows a header's own rule
            field_rule[s][FIELD_HEADERS] = free[FIELD_HEADERS];
            free = free[0:FIELD_HEADERS - 1];
            free.shuffle();
            for (int k = 0; k < FIELD_HEADERS; k++) field_rule[s][k] = free[k];
            placed = 1;
          end
        end
        if (placed) found++;
      end
      if (found == STAGES) return 1;
    end
    return 0;
  endfunction

  // A field on an even offset reads bits [5:0] of its slot byte, and one on an odd offset bits [7:4] and
  // the low two bits of the next slot. The headers share bits [5:4] and [1:0] of every slot and differ in
  // bits [3:2] and [7:6], so each offset owns two bits, and every field of the 40 has an offset of its own.
  function automatic void choose_field_headers();
    int offsets [$];
    int even [$];
    int odd [$];
    bit [1:0] low;
    bit [1:0] middle;
    for (int i = 0; i < 32; i++) begin
      even = '{0, 1, 2, 3};
      odd = '{0, 1, 2, 3};
      even.shuffle();
      odd.shuffle();
      low = 2'(random.next());
      middle = 2'(random.next());
      for (int k = 0; k < FIELD_HEADERS; k++) field_header[k][8 * i +: 8] = {2'(odd[k]), middle, 2'(even[k]), low};
    end
    for (int p = 0; p < 64; p++) offsets.push_back(p);
    offsets.shuffle();
    for (int s = 0; s < STAGES; s++)
      for (int f = 0; f < FIELDS; f++) field_offset[s][f] = 6'(offsets[s * FIELDS + f]);
  endfunction

  function automatic bit [255:0] case_header(field_case_t c);
    bit [255:0] header;
    int p;
    header = field_header[c.base];
    if (c.stage >= 0) begin
      p = int'(field_offset[c.stage][c.field]);
      header[8 * (p / 2) + (p % 2 == 0 ? 2 : 6) +: 2] = field_header[c.donor][8 * (p / 2) + (p % 2 == 0 ? 2 : 6) +: 2];
    end
    return header;
  endfunction

  // the winner of each stage must follow the case, or the case tests nothing
  function automatic bit case_decides(field_case_t c);
    bit [3:0] hit;
    bit [31:0] index;
    bit unknown;
    model.lookup(case_header(c), hit, index, unknown);
    if (unknown || hit != 4'hf) return 0;
    for (int s = 0; s < STAGES; s++)
      if (int'(index[8*s +: 8]) != field_rule[s][s == c.stage ? FIELD_HEADERS : c.base]) return 0;
    return 1;
  endfunction

  // cases in a random order, each on another header than the one before, with up to most_idle empty cycles after each
  task automatic plan_field_cases(field_case_t cases [$], int most_idle);
    planned_t p;
    int previous;
    int pick;
    cases.shuffle();
    previous = -1;
    while (cases.size() > 0) begin
      pick = 0;
      for (int i = 0; i < cases.size(); i++) begin
        if (cases[i].base != previous) begin
          pick = i;
          break;
        end
      end
      previous = cases[pick].base;
      p.valid = 1;
      p.header = case_header(cases[pick]);
      p.length = 14'(random.range(64, 1518));
      plan.push_back(p);
      cases.delete(pick);
      p.valid = 0;
      repeat (random.range(0, most_idle)) plan.push_back(p);
    end
  endtask

  task automatic run_field_reads();
    longint begin_cycle;
    int writes;
    longint ready_low;
    int blind;
    field_case_t c;
    field_case_t cases [$];
    field_case_t spaced [$];

    drain();
    generate_mode = GENERATE_IDLE;
    begin_cycle = cycle;
    writes = ring_requests;
    if (!choose_field_rules()) begin
      fail("no four untouched rules of one residue in every stage for the field read test");
      return;
    end
    choose_field_headers();

    // profiles, then the words of header k with rule k and the catch-all
    for (int s = 0; s < STAGES; s++) begin
      bit [255:0] enable;
      for (int f = 0; f < FIELDS; f++)
        if (model.profile[s][f] != field_offset[s][f]) write_register(match_address(s, 'h10 + f), 64'(field_offset[s][f]));
      for (int k = 0; k < FIELD_HEADERS; k++) begin
        bit [255:0] word;
        word = '0;
        word[field_rule[s][k]] = 1;
        word[field_rule[s][FIELD_HEADERS]] = 1;
        load_staging(s, word);
        for (int f = 0; f < FIELDS; f++)
          write_register(match_address(s, 'h400 + 64 * f + int'(field_value(field_header[k], s, f))), '0);
      end
      enable = model.enable[s];
      for (int k = 0; k <= FIELD_HEADERS; k++) begin
        write_action(s, field_rule[s][k]);
        enable[field_rule[s][k]] = 1;
      end
      write_enable(s, enable);
    end
    note($sformatf("field read rules set up in %0d cycles and %0d requests", cycle - begin_cycle, ring_requests - writes));

    // every header 40 times, and every field of every stage taken from each other header
    blind = 0;
    for (int k = 0; k < FIELD_HEADERS; k++) begin
      c.base = k;
      c.stage = -1;
      c.field = 0;
      c.donor = k;
      repeat (40) cases.push_back(c);
      for (int s = 0; s < STAGES; s++) begin
        for (int f = 0; f < FIELDS; f++) begin
          for (int j = 0; j < FIELD_HEADERS; j++) begin
            if (j == k) continue;
            c.stage = s;
            c.field = f;
            c.donor = j;
            cases.push_back(c);
          end
        end
      end
    end
    foreach (cases[i]) if (!case_decides(cases[i])) blind++;
    if (blind > 0) fail($sformatf("field read test: %0d cases where the winners do not follow the header", blind));

    // back to back, then with empty cycles between headers
    ready_low = ready_low_cycles;
    plan_field_cases(cases, 0);
    wait (plan.size() == 0);
    traffic(2);
    if (ready_low_cycles != ready_low) fail($sformatf("hdr_ready low %0d cycles in the back-to-back field headers", ready_low_cycles - ready_low));
    cases.shuffle();
    for (int i = 0; i < 60; i++) spaced.push_back(cases[i]);
    plan_field_cases(spaced, 3);
    play_plan(HEADER_TO_ACTION + 10);
    drain();
  endtask

  task automatic run_same_rule();
    int s;
    int r;
    int neighbour;
    s = 2;
    make_rules(s, 16, 10, 20);
    r = choose_rule(s);
    neighbour = r ^ 8;
    if (neighbour >= RULES) neighbour = r ^ 1;
    if (!rules.active[s][neighbour]) rules.make_rule(random, s, neighbour, 0, 0);
    setup_stage(s);
    set_threshold(s, r, 150000);
    default_traffic();
    length_min = 64;
    length_max = 4000;
    for (int phase = 0; phase < 24; phase++) begin
      focus_stage = s;
      focus_rule = phase % 3 == 2 ? neighbour : r;
      focus_percent = phase % 4 == 0 ? 100 : 70;
      valid_percent = phase % 5 == 4 ? 60 : 100;
      traffic(random.range(20, 120));
      if (phase % 6 == 5) check_register(counter_address(0, s, r));
    end
    // a crossing in the middle of back-to-back hits gives the crossing latency to the cycle
    focus_percent = 0;
    avoid[s][neighbour] = 1;
    traffic(30);
    begin
      window_t state;
      state = model.get_window(s * 256 + neighbour, model.closes.size());
      set_threshold(s, neighbour, 32'(state.low + 3500));
    end
    avoid[s][neighbour] = 0;
    focus_rule = neighbour;
    focus_percent = 100;
    valid_percent = 100;
    length_min = 1000;
    length_max = 1000;
    traffic(40);
    drain();
    begin
      bit [63:0] data;
      read_register(counter_address(0, s, r), data);
      if (data != model.counter_word(s, r)) fail($sformatf("rule %0d counter %016h, expected %016h", r, data, model.counter_word(s, r)));
      read_register(counter_address(1, s, r), data);
      read_register(counter_address(0, s, neighbour), data);
      if (data != model.counter_word(s, neighbour)) fail($sformatf("rule %0d counter %016h, expected %016h", neighbour, data, model.counter_word(s, neighbour)));
    end
    if (model.burst_seen == 0) fail("the rule never took its burst action");
  endtask

  task automatic run_bank_stall();
    int bank;
    int needed;
    bank = random.range(0, 7);
    for (int s = 0; s < STAGES; s++) begin
      for (int k = 0; k < 4; k++) begin
        needed = rule_window[s] + ((bank - 2 * s + 16) % 8) + 8 * random.range(0, 7);
        if (needed < RULES && !rules.active[s][needed]) rules.make_rule(random, s, needed, 0, 10);
      end
      make_rules(s, 8, 10, 10);
    end
    for (int s = 0; s < STAGES; s++) setup_stage(s);
    default_traffic();
    length_min = 64;
    length_max = 1518;
    for (int phase = 0; phase < 8; phase++) begin
      for (int s = 0; s < STAGES; s++) begin
        candidates[s].delete();
        if (phase % 2 == 0 && (phase != 2 || s < 2)) begin
          for (int i = 0; i < rules.active_list[s].size(); i++)
            if (bank_of(s, rules.active_list[s][i]) == bank) candidates[s].push_back(rules.active_list[s][i]);
        end
      end
      all_hit = phase % 2 == 0;
      hit_percent = 90;
      fork
        traffic(phase % 2 == 0 ? 300 : 150);
        if (phase == 4) begin
          int s;
          s = random.range(0, STAGES - 1);
          repeat (3) check_register(counter_address(0, s, candidates[s][0]));
        end
      join
    end
    drain();
    if (stall_events == 0) fail("bank conflicts never raised a stall");
    note($sformatf("%0d stalls, %0d cycles with hdr_ready low", stall_events, ready_low_cycles));
    for (int s = 0; s < STAGES; s++) begin
      for (int i = 0; i < rules.active_list[s].size(); i++) begin
        if (bank_of(s, rules.active_list[s][i]) == bank) begin
          bit [63:0] data;
          read_register(counter_address(0, s, rules.active_list[s][i]), data);
          if (data != model.counter_word(s, rules.active_list[s][i]))
            fail($sformatf("stage %0d rule %0d counter %016h, expected %016h", s, rules.active_list[s][i], data, model.counter_word(s, rules.active_list[s][i])));
        end
      end
    end

    // every update flips in windows of three ticks, which fills the flip queues of all four stages
    for (int s = 0; s < STAGES; s++)
      foreach (rules.active_list[s][i]) set_threshold(s, rules.active_list[s][i], 32'(random.range(0, 300)));
    set_window(3);
    default_traffic();
    all_hit = 1;
    length_min = 64;
    length_max = 1518;
    congested_until = cycle + 1000000;
    ticks_on(1);
    traffic(600);
    ticks_off();
    verify_flips();
  endtask

  task automatic run_install();
    int s;
    int x;
    int y;
    int z;
    bit [63:0] data;
    s = 0;
    make_rules(s, 12, 10, 20);
    x = choose_rule(s);
    z = choose_rule(s);
    setup_stage(s);
    set_threshold(s, x, 20000);
    default_traffic();
    length_min = 500;
    length_max = 3000;
    focus_stage = s;
    focus_rule = x;
    focus_percent = 40;
    traffic(600);
    if (model.burst_seen == 0) fail("rule did not flip before its reinstall");

    // reinstall the flipped rule under traffic, in the same window
    focus_percent = 0;
    rules.make_rule(random, s, x, 0, 20);
    install_rule(s, x, 20000);
    check_register(match_address(s, 'h800 + x));
    check_register(match_address(s, 'h20 + x / 64));
    read_register(counter_address(0, s, x), data);
    read_register(counter_address(1, s, x), data);
    focus_rule = x;
    focus_percent = 30;
    traffic(80);
    check_register(counter_address(0, s, x));
    traffic(400);

    // a new rule and a rule clear while traffic runs
    do y = rule_window[s] + random.range(0, 63); while (y >= RULES || rules.active[s][y]);
    rules.make_rule(random, s, y, 10, 20);
    install_rule(s, y, 5000);
    focus_rule = y;
    traffic(300);
    rules.drop_rule(s, z);
    begin
      bit [255:0] enable;
      enable = model.enable[s];
      enable[z] = 0;
      write_enable(s, enable);
    end
    write_register(counter_address(3, s, z), '0);
    read_register(counter_address(0, s, z), data);
    if (data != 0) fail($sformatf("cleared rule %0d reads %016h", z, data));
    read_register(counter_address(1, s, z), data);
    if (data != {1'b0, 32'hffff_ffff, 31'd0}) fail($sformatf("cleared rule %0d burst word %016h", z, data));
    traffic(200);
  endtask

  task automatic run_read_race();
    int s;
    int r;
    s = 3;
    make_rules(s, 16, 10, 20);
    r = choose_rule(s);
    setup_stage(s);
    set_threshold(s, r, 32'h7fff_fff0);
    default_traffic();
    length_min = 64;
    length_max = 2000;
    focus_stage = s;
    focus_rule = r;
    for (int i = 0; i < 30; i++) begin
      focus_percent = (i % 3 == 0) ? 100 : 60;
      valid_percent = (i % 4 == 3) ? 50 : 100;
      check_register(counter_address(i % 5 == 4 ? 1 : 0, s, r));
      if (i % 7 == 6) check_register(counter_address(0, s, (r + 8) % RULES));
    end
    avoid[s][r] = 1;
    focus_percent = 0;
    traffic(40);
    check_register(counter_address(1, s, r));
    check_register(counter_address(0, s, r));
  endtask

  // hits on one rule placed at chosen acceptance cycles, with the driver otherwise random
  task automatic plan_hits(int s, int r, int count, int length, int spacing);
    planned_t p;
    int target [STAGES];
    for (int k = 0; k < STAGES; k++) target[k] = configured[k] ? -1 : -2;
    target[s] = r;
    for (int i = 0; i < count; i++) begin
      p.valid = 1;
      p.length = 14'(length);
      if (!header_for_targets(target, p.header)) fail($sformatf("no header hits stage %0d rule %0d", s, r));
      plan.push_back(p);
      for (int k = 1; k < spacing; k++) begin
        p.valid = 0;
        plan.push_back(p);
      end
    end
  endtask

  task automatic wait_for_cycle(longint target_cycle);
    while (cycle < target_cycle) @(negedge clk);
  endtask

  // the edge of the next close at least margin cycles ahead, with ticks running at a fixed period
  task automatic next_close(int margin, output longint close_at);
    while (model.closes.size() == 0) @(negedge clk);
    close_at = model.closes[$];
    while (close_at < cycle + margin) close_at += longint'(model.window_length) * tick_period;
  endtask

  // single ticks from the tick lead on, until one of them closes the window
  task automatic close_window(output longint close_at);
    longint edge_time;
    int closes;
    close_at = cycle;
    if (tick_mode != 0 || model.window_length == 0) begin
      fail("a single close needs the periodic ticks off and a window length");
      return;
    end
    closes = model.closes.size();
    edge_time = cycle + TICK_LEAD;
    if (tick_queue.size() > 0 && tick_queue[$] >= edge_time) edge_time = tick_queue[$] + 1;
    while (model.closes.size() == closes) begin
      tick_queue.push_back(edge_time);
      model.tick(edge_time);
      edge_time++;
    end
    close_at = model.closes[$];
  endtask

  // one hit on a rule when some header reaches it past the lower rules
  task automatic plan_hit(int s, int r, int length, output bit planned);
    planned_t p;
    int target [STAGES];
    for (int k = 0; k < STAGES; k++) target[k] = configured[k] ? -1 : -2;
    target[s] = r;
    p.valid = 1;
    p.length = 14'(length);
    planned = header_for_targets(target, p.header);
    if (planned) plan.push_back(p);
  endtask

  task automatic plan_rules(int s, int list [$], int length);
    bit planned;
    list.shuffle();
    foreach (list[i]) begin
      plan_hit(s, list[i], length, planned);
      if (!planned) fail($sformatf("no header hits stage %0d rule %0d alone", s, list[i]));
    end
  endtask

  task automatic play_plan(int settle);
    wait (plan.size() == 0);
    traffic(settle);
  endtask

  // Every rule with a low threshold crosses it once more and must then give its burst action.
  task automatic cross_and_burst(string when);
    longint required;
    int crossing [STAGES][$];
    int count;
    bit planned;
    count = 0;
    for (int s = 0; s < STAGES; s++) begin
      if (!configured[s]) continue;
      foreach (rules.active_list[s][i]) begin
        int r;
        r = rules.active_list[s][i];
        if (model.threshold[s * 256 + r] < 1000) begin
          plan_hit(s, r, 1200, planned);
          if (planned) crossing[s].push_back(r);
        end
      end
    end
    play_plan(30);
    required = model.burst_required;
    for (int s = 0; s < STAGES; s++) begin
      foreach (crossing[s][i]) begin
        plan_hit(s, crossing[s][i], 64, planned);
        if (planned) count++;
      end
    end
    play_plan(30);
    if (count == 0) fail($sformatf("no rule left to cross its threshold %s", when));
    else if (model.burst_required - required < count)
      fail($sformatf("%0d of %0d hits after a crossing %s were required to burst", model.burst_required - required, count, when));
    else note($sformatf("%0d rules crossed and burst %s", count, when));
  endtask

  // After heavy flip traffic the crossings are made first in the window of the last close. A rule that
  // flipped in that window does not flip again, so a flip message lost in the traffic shows as a missing
  // burst. A close lost or doubled in a flip queue leaves that stage's epoch apart from the counter's, so
  // the crossings after one more close fail as well.
  task automatic verify_flips();
    longint close_at;
    drain();
    congested_until = 0;
    traffic(350);
    cross_and_burst("in the window of the flip traffic");
    close_window(close_at);
    wait_for_cycle(close_at + 40);
    cross_and_burst("after the flip traffic");
  endtask

  task automatic run_burst();
    int s;
    int a;
    int b;
    int c;
    int d;
    longint close_at;
    s = 1;
    make_rules(s, 16, 10, 20);
    // a rule on every bank as well, for the updates made at a close
    for (int residue = 0; residue < 8; residue++) begin
      int r;
      bit present;
      present = 0;
      foreach (rules.active_list[s][i]) if (rules.active_list[s][i] % 8 == residue) present = 1;
      if (!present) begin
        do r = rule_window[s] + residue + 8 * random.range(0, 7); while (r >= RULES || rules.active[s][r]);
        rules.make_rule(random, s, r, 0, 0);
      end
    end
    a = choose_rule(s);
    b = choose_rule(s);
    c = choose_rule(s);
    d = choose_rule(s);
    setup_stage(s);
    set_threshold(s, a, 3000);
    set_threshold(s, b, 9000);
    set_threshold(s, d, 1000);
    set_window(400);
    default_traffic();
    length_min = 64;
    length_max = 1500;
    hit_percent = 70;
    avoid[s][c] = 1;
    avoid[s][d] = 1;
    ticks_on(2);

    // crossings inside windows, and flips in flight across closes
    for (int w = 0; w < 5; w++) begin
      int lead;
      next_close(60, close_at);
      lead = w % 4 == 0 ? 44 : (w % 4 == 1 ? 30 : (w % 4 == 2 ? 22 : 16));
      wait_for_cycle(close_at - lead);
      plan_hits(s, d, 3, 400, 1);
      plan_hits(s, d, 12, 16, 1);
      plan_hits(s, d, 8, 16, 4);
      wait_for_cycle(close_at + 80);
    end

    // another window length from here on, which sets other bits of the count compare
    ticks_off();
    set_window(376);
    ticks_on(2);
    begin
      int closes;
      closes = model.closes.size();
      while (model.closes.size() <= closes) @(negedge clk);
    end

    // threshold lowered below the bytes already counted in this window
    next_close(0, close_at);
    wait_for_cycle(close_at + 30);
    avoid[s][c] = 0;
    focus_stage = s;
    focus_rule = c;
    focus_percent = 50;
    traffic(100);
    avoid[s][c] = 1;
    focus_percent = 0;
    traffic(20);
    set_threshold(s, c, 2000);
    check_register(counter_address(1, s, c));
    avoid[s][c] = 0;
    focus_percent = 30;
    traffic(150);
    if (model.burst_required == 0) fail("no packet was required to carry a burst action");

    // old-window state: after a close, an entry not yet hit reads as empty
    focus_percent = 0;
    avoid[s][a] = 1;
    avoid[s][c] = 1;
    next_close(0, close_at);
    wait_for_cycle(close_at + 60);
    check_register(counter_address(1, s, a));
    check_register(counter_address(1, s, c));
    avoid[s][a] = 0;
    avoid[s][c] = 0;
    focus_rule = a;
    focus_percent = 40;
    traffic(300);
    ticks_off();

    // In each bank, a rule with old-window bytes is hit in every cycle across a close. The update made
    // at the close starts the new window from zero, so the new window holds no more than the hits near it.
    drain();
    set_window(1);
    for (int bank = 0; bank < BANKS; bank++) begin
      int e;
      bit planned;
      e = -1;
      foreach (rules.active_list[s][i]) begin
        int r;
        r = rules.active_list[s][i];
        if (bank_of(s, r) == bank && r != a && r != b && r != c && r != d && rules.hittable(random, s, r)) e = r;
      end
      // The rules installed so far depend on the design's timing, so a bank may have none that a
      // header reaches alone. A rule with a key of its own is then installed on it.
      for (int r = RULES - 1; r >= 0 && e < 0; r--) begin
        if (bank_of(s, r) != bank || rules.active[s][r]) continue;
        make_distinct_rule(s, r);
        if (rules.hittable(random, s, r)) begin
          install_rule(s, r, ALL_ONES);
          e = r;
        end else begin
          rules.drop_rule(s, r);
        end
      end
      if (e < 0) begin
        fail($sformatf("no rule of stage %0d on bank %0d for the close test", s, bank));
        continue;
      end
      for (int k = 0; k < 3; k++) plan_hit(s, e, 1500, planned);
      play_plan(20);
      close_window(close_at);
      for (int k = 0; k < 50; k++) plan_hit(s, e, 16, planned);
      wait_for_cycle(close_at + 40);
      check_register(counter_address(1, s, e));
    end

    // Around a close at t the header accepted at t - 5 still reads the old window's flag and the one
    // accepted at t - 4 reads none. With nothing else in the flip queues the model is held to that edge.
    traffic(300);
    for (int k = 0; k < 2; k++) begin
      bit planned;
      plan_hit(s, d, 1500, planned);
      if (!planned) fail($sformatf("no header hits stage %0d rule %0d", s, d));
      play_plan(40);
      model.flag_after = FLAG_BEFORE;
      close_window(close_at);
      wait_for_cycle(close_at - 7);
      #(0.1 * period_ns);
      for (int lead = 5; lead >= 4; lead--) begin
        watching[close_at - lead] = 1;
        plan_hit(s, d, 16, planned);
        if (!planned) fail($sformatf("no header hits stage %0d rule %0d", s, d));
      end
      wait_for_cycle(close_at + 40);
      model.flag_after = FLAG_AFTER;
      for (int lead = 5; lead >= 4; lead--) begin
        bit [63:0] word;
        bit [31:0] want;
        word = model.action[s][d];
        want = lead == 5 ? word[63:32] : word[31:0];
        if (!watched.exists(close_at - lead)) begin
          fail($sformatf("no header was accepted at t - %0d of the close at %0d", lead, close_at));
        end else if (watched[close_at - lead].hit != 4'(1 << s) || watched[close_at - lead].index[8*s +: 8] != 8'(d)
                     || watched[close_at - lead].action != want) begin
          fail($sformatf("header accepted at t - %0d of the close at %0d: hit %b index %08h action %08h, expected rule %0d with its %s action %08h",
                         lead, close_at, watched[close_at - lead].hit, watched[close_at - lead].index, watched[close_at - lead].action,
                         d, lead == 5 ? "burst" : "normal", want));
        end
      end
    end
  endtask

  // Flip test at equality. The cases run with no other traffic and the ticks off, so every queue
  // is empty and the model is held to the edges of each close.
  localparam longint SATURATING_UPDATES = 131080;

  // hits on one rule with the given lengths, each followed by spacing - 1 empty cycles
  task automatic plan_lengths(int s, int r, int lengths [$], int spacing);
    planned_t p;
    int target [STAGES];
    for (int k = 0; k < STAGES; k++) target[k] = configured[k] ? -1 : -2;
    target[s] = r;
    foreach (lengths[i]) begin
      p.valid = 1;
      p.length = 14'(lengths[i]);
      if (!header_for_targets(target, p.header)) fail($sformatf("no header hits stage %0d rule %0d alone", s, r));
      plan.push_back(p);
      p.valid = 0;
      repeat (spacing - 1) plan.push_back(p);
    end
  endtask

  // Three hits of length 0, which leave the window bytes as they are, must all take the burst action
  // or all the normal one. The model requires or forbids each of them.
  task automatic probe_burst(int s, int r, bit want, string label);
    longint required;
    longint seen;
    required = model.burst_required;
    seen = model.burst_seen;
    plan_lengths(s, r, '{0, 0, 0}, 3);
    play_plan(HEADER_TO_ACTION + 10);
    if (want && model.burst_required - required != 3)
      fail($sformatf("%s: %0d of 3 hits on stage %0d rule %0d required to burst", label, model.burst_required - required, s, r));
    if (!want && model.burst_seen != seen)
      fail($sformatf("%s: stage %0d rule %0d took its burst action", label, s, r));
  endtask

  task automatic expect_burst_word(int s, int r, bit flip_sent, longint window_bytes, string label);
    bit [63:0] data;
    bit [63:0] want;
    want = {flip_sent, model.threshold[s * 256 + r], 31'(window_bytes)};
    read_register(counter_address(1, s, r), data);
    if (data != want)
      fail($sformatf("%s: stage %0d rule %0d burst word %016h, expected %016h", label, s, r, data, want));
  endtask

  task automatic fresh_window();
    longint close_at;
    close_window(close_at);
    wait_for_cycle(close_at + 40);
  endtask

  // a header accepted at a chosen edge took the burst action or the normal one
  task automatic expect_action(int s, int r, longint accept, bit burst, string label);
    bit [63:0] word;
    bit [31:0] want;
    word = model.action[s][r];
    want = burst ? word[63:32] : word[31:0];
    if (!watched.exists(accept))
      fail($sformatf("%s: no header was accepted at %0d", label, accept));
    else if (watched[accept].hit != 4'(1 << s) || watched[accept].index[8*s +: 8] != 8'(r) || watched[accept].action != want)
      fail($sformatf("%s: header accepted at %0d: hit %b index %08h action %08h, expected rule %0d with its %s action %08h",
                     label, accept, watched[accept].hit, watched[accept].index, watched[accept].action, r,
                     burst ? "burst" : "normal", want));
  endtask

  // a header that hits rule r of stage s and rule q of stage t, as the rule book decides
  function automatic bit hits_both(int s, int r, int t, int q);
    int target [STAGES];
    bit [255:0] header;
    for (int k = 0; k < STAGES; k++) target[k] = -2;
    target[s] = r;
    target[t] = q;
    for (int tries = 0; tries < 40; tries++) begin
      header = rules.header_for(random, target, random.wide());
      if (rules.winner(s, header) == r && rules.winner(t, header) == q) return 1;
    end
    return 0;
  endfunction

  task automatic run_threshold_equal();
    int s;
    int x;
    int y;
    longint close_at;
    planned_t p;
    int target [STAGES];
    s = 1;
    x = choose_rule(s);
    drain();
    ticks_off();
    set_window(1);
    write_register(counter_address(3, s, x), '0);
    set_threshold(s, x, 3000);

    // one byte below, then equal, with the array read between updates
    fresh_window();
    plan_lengths(s, x, '{1000, 1000, 999}, 8);
    play_plan(HEADER_TO_ACTION + 10);
    probe_burst(s, x, 0, "window 2999 against 3000");
    expect_burst_word(s, x, 0, 2999, "window 2999 against 3000");
    plan_lengths(s, x, '{1}, 1);
    play_plan(HEADER_TO_ACTION + 10);
    probe_burst(s, x, 1, "window 3000 after an update");
    expect_burst_word(s, x, 1, 3000, "window 3000 after an update");

    // back to back through both forwarding registers, and after two empty cycles
    for (int pass = 0; pass < 5; pass++) begin
      int lengths [$];
      int spacing;
      string label;
      case (pass)
        0: begin lengths = '{1000, 2000}; spacing = 1; end
        1: begin lengths = '{1000, 1000, 1000}; spacing = 1; end
        2: begin lengths = '{1000, 1999, 1}; spacing = 1; end
        3: begin lengths = '{500, 1500, 1000}; spacing = 2; end
        default: begin lengths = '{2000, 1000}; spacing = 3; end
      endcase
      label = $sformatf("%0d updates %0d cycles apart", lengths.size(), spacing);
      fresh_window();
      plan_lengths(s, x, lengths, spacing);
      play_plan(HEADER_TO_ACTION + 10);
      probe_burst(s, x, 1, label);
      expect_burst_word(s, x, 1, 3000, label);
    end

    // Around a close at t, updates are made in cycles t - 3 to t + 11 from headers accepted back to
    // back from t - 14. The one made in t + 1 (header t - 10) is the last of the old window, and the one
    // made in t + 2 (header t - 9) the first of the new. In the first pass the old window reaches 3000 at
    // header t - 14, whose flag headers t - 7 to t - 5 read. In the second it reaches 3000 at header t - 10,
    // whose flip carries the old epoch and reaches the stage behind the close, so no header reads it.
    // Header t - 9 then reaches 3000 on its own, and headers from t - 2 on read the new flag.
    for (int pass = 0; pass < 2; pass++) begin
      int lengths [$];
      fresh_window();
      if (pass == 0) plan_lengths(s, x, '{2000}, 1);
      else plan_lengths(s, x, '{2500}, 1);
      play_plan(HEADER_TO_ACTION + 10);
      if (pass == 0) lengths = '{1000, 16, 16, 16, 0, 3000};
      else lengths = '{0, 0, 0, 0, 500, 3000};
      repeat (9) lengths.push_back(0);
      model.update_exact = 1;
      model.flag_after = FLAG_BEFORE;
      close_window(close_at);
      wait_for_cycle(close_at - 16);
      #(0.1 * period_ns);
      for (longint a = close_at - 14; a <= close_at; a++) watching[a] = 1;
      plan_lengths(s, x, lengths, 1);
      wait_for_cycle(close_at + 40);
      model.update_exact = 0;
      model.flag_after = FLAG_AFTER;
      for (longint a = close_at - 7; a <= close_at; a++)
        expect_action(s, x, a, a >= close_at - 2 || (pass == 0 && a <= close_at - 5), $sformatf("close at %0d", close_at));
      expect_burst_word(s, x, 1, 3000, "first update of a window");
    end

    // Equal before a rule clear, and on the first update after it and its threshold. The clear is then
    // sent as the equal update is accepted, so that it follows the flip in the bank queue.
    fresh_window();
    plan_lengths(s, x, '{1000, 2000}, 4);
    play_plan(HEADER_TO_ACTION + 10);
    probe_burst(s, x, 1, "window 3000 before a clear");
    write_register(counter_address(3, s, x), '0);
    probe_burst(s, x, 0, "after the clear");
    expect_burst_word(s, x, 0, 0, "after the clear");
    set_threshold(s, x, 3000);
    plan_lengths(s, x, '{3000}, 1);
    play_plan(HEADER_TO_ACTION + 10);
    probe_burst(s, x, 1, "first update after the clear");
    expect_burst_word(s, x, 1, 3000, "first update after the clear");
    fresh_window();
    plan_lengths(s, x, '{1000, 2000}, 1);
    wait (plan.size() == 0);
    write_register(counter_address(3, s, x), '0);
    probe_burst(s, x, 0, "clear behind the flip");
    expect_burst_word(s, x, 0, 0, "clear behind the flip");

    // threshold writes against 5000 bytes: above, equal, below and 0
    for (int pass = 0; pass < 4; pass++) begin
      bit [31:0] value;
      value = pass == 0 ? 5001 : (pass == 1 ? 5000 : (pass == 2 ? 4999 : 0));
      fresh_window();
      set_threshold(s, x, ALL_ONES);
      plan_lengths(s, x, '{2000, 3000}, 4);
      play_plan(HEADER_TO_ACTION + 10);
      set_threshold(s, x, value);
      probe_burst(s, x, value <= 5000, $sformatf("threshold write %0d", value));
      expect_burst_word(s, x, value <= 5000, 5000, $sformatf("threshold write %0d", value));
    end

    // An untouched entry takes its bytes as 0 whatever the array holds (5000 here), so a write of 1 does
    // not flip and a write of 0 does. A touched entry at 0 bytes flips at a write of 0, and with the
    // threshold at 0 the first update of a window flips with length 0.
    fresh_window();
    set_threshold(s, x, 1);
    probe_burst(s, x, 0, "threshold write 1 on an untouched entry");
    expect_burst_word(s, x, 0, 0, "threshold write 1 on an untouched entry");
    set_threshold(s, x, 0);
    probe_burst(s, x, 1, "threshold write 0 at 0 bytes");
    fresh_window();
    plan_lengths(s, x, '{5000}, 1);
    play_plan(HEADER_TO_ACTION + 10);
    fresh_window();
    set_threshold(s, x, 0);
    probe_burst(s, x, 1, "threshold write 0 on an untouched entry");
    expect_burst_word(s, x, 1, 0, "threshold write 0 on an untouched entry");
    fresh_window();
    plan_lengths(s, x, '{0}, 1);
    play_plan(HEADER_TO_ACTION + 10);
    probe_burst(s, x, 1, "update of length 0 at threshold 0");
    expect_burst_word(s, x, 1, 0, "update of length 0 at threshold 0");

    // a read first in a window makes no flip test, and the next update flips
    fresh_window();
    expect_burst_word(s, x, 0, 0, "read first at threshold 0");
    plan_lengths(s, x, '{0}, 1);
    play_plan(HEADER_TO_ACTION + 10);
    probe_burst(s, x, 1, "update of length 0 after a read");

    // Saturation. A rule of stage 2 on another bank takes every update beside x. Both windows reach
    // 2^31 - 1 exactly, then pass it, where y flips at 2^31 - 1 and x at 2^31 + 5 never does.
    y = -1;
    for (int tries = 0; tries < 64 && y < 0; tries++) begin
      int r;
      r = rule_window[2] + random.range(0, 63);
      if (r >= RULES || rules.active[2][r] || bank_of(2, r) == bank_of(s, x)) continue;
      make_distinct_rule(2, r);
      if (hits_both(s, x, 2, r)) y = r;
      else rules.drop_rule(2, r);
    end
    if (y < 0) begin
      fail($sformatf("no rule of stage 2 that one header hits together with stage %0d rule %0d", s, x));
      return;
    end
    setup_stage(2);
    fresh_window();
    set_threshold(s, x, 32'h8000_0005);
    set_threshold(2, y, 32'h7fff_ffff);
    for (int k = 0; k < STAGES; k++) target[k] = configured[k] ? -1 : -2;
    target[s] = x;
    target[2] = y;
    if (!header_for_targets(target, p.header)) fail($sformatf("no header hits stage %0d rule %0d and stage 2 rule %0d", s, x, y));
    p.valid = 1;
    p.length = 14'(16383);
    for (longint i = 0; i < SATURATING_UPDATES; i++) begin
      plan.push_back(p);
      if (plan.size() >= 2000) wait (plan.size() < 1000);
    end
    p.length = 14'(7);
    plan.push_back(p);
    play_plan(HEADER_TO_ACTION + 10);
    expect_burst_word(s, x, 0, 64'h7fff_ffff, "2^31 - 1 bytes against 2^31 + 5");
    probe_burst(2, y, 1, "2^31 - 1 bytes against 2^31 - 1 after an update");
    expect_burst_word(2, y, 1, 64'h7fff_ffff, "2^31 - 1 bytes against 2^31 - 1 after an update");
    p.length = 14'(16383);
    repeat (4) plan.push_back(p);
    play_plan(HEADER_TO_ACTION + 10);
    probe_burst(s, x, 0, "saturated window against 2^31 + 5");

    // threshold writes against the saturated window, 2^31 - 1 last as it flips
    for (int pass = 0; pass < 3; pass++) begin
      bit [31:0] value;
      string label;
      value = pass == 0 ? 32'h8000_0000 : (pass == 1 ? ALL_ONES : 32'h7fff_ffff);
      label = $sformatf("saturated window, threshold write %08h", value);
      set_threshold(s, x, value);
      if (pass < 2) begin
        plan_lengths(s, x, '{16383, 16383}, 1);
        play_plan(HEADER_TO_ACTION + 10);
      end
      probe_burst(s, x, pass == 2, label);
      expect_burst_word(s, x, pass == 2, 64'h7fff_ffff, label);
    end
  endtask

  // an exact key of its own, so that a header can hit each rule of the stage alone
  task automatic make_distinct_rule(int s, int r);
    bit clash;
    bit same;
    int other;
    int tries;
    tries = 0;
    do begin
      rules.make_rule(random, s, r, 0, 0);
      clash = 0;
      foreach (rules.active_list[s][i]) begin
        other = rules.active_list[s][i];
        same = other != r;
        for (int f = 0; f < 4; f++) if (rules.value[s][other][f] != rules.value[s][r][f]) same = 0;
        if (same) clash = 1;
      end
      tries++;
    end while (clash && tries < 1000);
    if (clash) fail($sformatf("no free key for stage %0d rule %0d", s, r));
  endtask

  // Rules of the flag run per stage: all of them, then the halves that cross in alternate windows.
  // Stage s holds places s, 7 - s, t and 7 - t of every group of eight, with t = (s + 1) mod 4, so two
  // stages hold every index and every index bit takes both values in each stage.
  localparam int FLAG_EVERY = 0;
  localparam int FLAG_EVEN = 1;
  localparam int FLAG_ODD = 2;
  localparam int DENSE_WINDOWS = 20;
  int flag_rules [3][STAGES][$];

  // every rule of every stage once, each stage alone so that its action is the merged one
  task automatic plan_each_stage(int length);
    for (int s = 0; s < STAGES; s++) plan_rules(s, flag_rules[FLAG_EVERY][s], length);
  endtask

  // one half of the rules hit in all four stages at once, in a shuffled order
  task automatic plan_all_stages(int half, int length);
    int order [STAGES][$];
    int target [STAGES];
    int longest;
    planned_t p;
    longest = 0;
    for (int s = 0; s < STAGES; s++) begin
      order[s] = flag_rules[half][s];
      order[s].shuffle();
      if (order[s].size() > longest) longest = order[s].size();
    end
    p.valid = 1;
    p.length = 14'(length);
    for (int k = 0; k < longest; k++) begin
      for (int s = 0; s < STAGES; s++) target[s] = k < order[s].size() ? order[s][k] : -1;
      if (header_for_targets(target, p.header)) plan.push_back(p);
      else fail($sformatf("no header hits rules %0d, %0d, %0d and %0d", target[0], target[1], target[2], target[3]));
    end
  endtask

  // A crossing sets the burst flag of its own rule and of no other. The crossings of all stages run
  // together, so that flips also queue in the counter.
  task automatic flag_window(int half);
    longint required;
    longint stalls;
    int crossed;
    plan_all_stages(half, 1500);
    play_plan(30);
    required = model.burst_required;
    stalls = ready_low_cycles;
    plan_each_stage(100);
    play_plan(30);
    crossed = 0;
    for (int s = 0; s < STAGES; s++) crossed += flag_rules[half][s].size();
    // a stall widens the model's window bands, and a burst is then allowed rather than required
    if (ready_low_cycles != stalls) note("stall during the flag check, required bursts not counted");
    else if (model.burst_required - required < crossed)
      fail($sformatf("%0d of %0d crossed rules were required to burst", model.burst_required - required, crossed));
  endtask

  task automatic run_flags();
    longint close_at;
    for (int s = 0; s < STAGES; s++) begin
      for (int group = 0; group < 32; group++) begin
        for (int k = 0; k < 4; k++) begin
          int place;
          int r;
          place = k < 2 ? s : (s + 1) % 4;
          r = 8 * group + (k % 2 == 0 ? place : 7 - place);
          if (r < RULES) begin
            make_distinct_rule(s, r);
            flag_rules[FLAG_EVERY][s].push_back(r);
            if (r[0] == r[3]) flag_rules[FLAG_EVEN][s].push_back(r);
            else flag_rules[FLAG_ODD][s].push_back(r);
          end
        end
      end
    end
    for (int s = 0; s < STAGES; s++) begin
      setup_stage(s);
      foreach (flag_rules[FLAG_EVERY][s][i]) set_threshold(s, flag_rules[FLAG_EVERY][s][i], 1000);
    end
    default_traffic();
    generate_mode = GENERATE_IDLE;

    // every rule below its threshold, after reset
    plan_each_stage(100);
    play_plan(30);

    // Each window flips one half of the rules, so that every unflipped rule has flipped neighbours in
    // its own group and at its own place in other groups. The second window then flips the rest.
    set_window(1);
    close_window(close_at);
    wait_for_cycle(close_at + 40);
    flag_window(FLAG_EVEN);
    drain();
    close_window(close_at);
    wait_for_cycle(close_at + 40);
    flag_window(FLAG_ODD);
    flag_window(FLAG_EVEN);

    // a core reset clears every flag, and only enables and profiles need writing again
    drain();
    core_reset_checked(3.3 * period_ns);
    for (int s = 0; s < STAGES; s++) begin
      for (int f = 0; f < FIELDS; f++) write_register(match_address(s, 'h10 + f), 64'(rules.offset[s][f]));
      write_enable(s, active_mask(s));
      configured[s] = 1;
    end
    plan_each_stage(100);
    play_plan(30);
    drain();

    // read-back of every register after a write of random data
    write_register({3'd0, 13'h0}, random.next());
    check_register({3'd0, 13'h0});
    write_register({3'd0, 13'h1}, random.next());
    check_register({3'd0, 13'h1});
    for (int s = 0; s < STAGES; s++) begin
      for (int piece = 0; piece < 4; piece++) begin
        write_register(match_address(s, piece), random.next());
        check_register(match_address(s, piece));
        write_register(match_address(s, 'h20 + piece), random.next());
        check_register(match_address(s, 'h20 + piece));
      end
      for (int f = 0; f < FIELDS; f++) begin
        write_register(match_address(s, 'h10 + f), random.next());
        check_register(match_address(s, 'h10 + f));
      end
      check_register(match_address(s, 'h800 + random.range(0, RULES - 1)));
    end

    // the first and last entry of every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      check_register(counter_address(0, 0, bank));
      check_register(counter_address(0, STAGES - 1, RULES - 8 + bank));
    end
  endtask

  // A header that rule r of stage s accepts in every field but f, and that no lower rule of the stage
  // matches, so that a field word bit of r stuck at 1 makes r win.
  function automatic bit near_miss_header(int s, int r, int f, output bit [255:0] header);
    int target [STAGES];
    bit [3:0] hit;
    bit [31:0] index;
    bit unknown;
    bit good;
    bit [5:0] v;
    for (int k = 0; k < STAGES; k++) target[k] = configured[k] ? -1 : -2;
    target[s] = r;
    for (int tries = 0; tries < 400; tries++) begin
      header = rules.header_for(random, target, random.wide());
      if (f < 4) begin
        do v = rules.keys[random.range(0, rules.keys.size() - 1)]; while (v == rules.value[s][r][f]);
      end else begin
        v = 6'(rules.reject[s][r][f]);
      end
      header[4 * int'(rules.offset[s][f]) +: 6] = v;
      good = !rules.accepts(s, r, f, int'(v));
      for (int g = 0; g < FIELDS; g++)
        if (g != f && !rules.accepts(s, r, g, int'(header[4 * int'(rules.offset[s][g]) +: 6]))) good = 0;
      model.lookup(header, hit, index, unknown);
      if (unknown || (hit[s] && int'(index[8*s +: 8]) <= r)) good = 0;
      if (good) return 1;
    end
    return 0;
  endfunction

  // crossings of all four stages at once, shuffled; a set of rules that no one header hits goes one by one
  task automatic plan_dense_crossings(int lists [STAGES][$], int length);
    int order [STAGES][$];
    int target [STAGES];
    int longest;
    planned_t p;
    longest = 0;
    for (int s = 0; s < STAGES; s++) begin
      order[s] = lists[s];
      order[s].shuffle();
      if (order[s].size() > longest) longest = order[s].size();
    end
    p.valid = 1;
    p.length = 14'(length);
    for (int k = 0; k < longest; k++) begin
      for (int s = 0; s < STAGES; s++) target[s] = k < order[s].size() ? order[s][k] : -1;
      if (header_for_targets(target, p.header)) begin
        plan.push_back(p);
      end else begin
        for (int s = 0; s < STAGES; s++) begin
          bit planned;
          if (target[s] < 0) continue;
          plan_hit(s, target[s], length, planned);
          if (!planned) fail($sformatf("no header hits stage %0d rule %0d alone", s, target[s]));
        end
      end
    end
  endtask

  // Dense rules take one 64-rule piece in each stage, a different piece in every stage, so
  // that each bank holds eight rules of every stage. Each rule has an exact key in fields 0 to 3 and
  // rejects one value in one of fields 4 to 9.
  task automatic run_dense();
    int dense [STAGES][$];
    int skipped;
    int headers;
    planned_t p;
    longint close_at;
    bit [31:0] fixed_slot;

    // rules of the run so far leave the stages
    drain();
    ticks_off();
    for (int s = 0; s < STAGES; s++)
      while (rules.active_list[s].size() > 0) rules.drop_rule(s, rules.active_list[s][0]);

    fixed_slot = '0;
    for (int s = 0; s < STAGES; s++)
      for (int f = 0; f < 4; f++) fixed_slot[rules.offset[s][f] / 2] = 1;
    for (int s = 0; s < STAGES; s++) begin
      int free [$];
      // rejects only on slots that no field 0 to 3 uses, to keep every rule hittable
      for (int f = 4; f < FIELDS; f++) begin
        int slot;
        slot = rules.offset[s][f] / 2;
        if (!fixed_slot[slot] && !(rules.offset[s][f][0] && (slot == 31 || fixed_slot[slot + 1]))) free.push_back(f);
      end
      rule_window[s] = 64 * ((s + 1) % 4);
      for (int r = rule_window[s]; r < rule_window[s] + 64 && r < RULES; r++) begin
        make_distinct_rule(s, r);
        if (free.size() > 0) begin
          int values [$];
          int f;
          f = free[r % free.size()];
          rules.field_values(s, f, values);
          rules.reject[s][r][f] = values[random.range(0, values.size() - 1)];
        end
        dense[s].push_back(r);
      end
    end
    for (int s = 0; s < STAGES; s++) setup_stage(s);
    default_traffic();
    generate_mode = GENERATE_IDLE;

    // near misses, one field at a time
    skipped = 0;
    headers = 0;
    p.valid = 1;
    p.length = 14'd64;
    for (int s = 0; s < STAGES; s++) begin
      foreach (dense[s][i]) begin
        for (int f = 0; f < FIELDS; f++) begin
          if (f >= 4 && rules.reject[s][dense[s][i]][f] < 0) continue;
          if (near_miss_header(s, dense[s][i], f, p.header)) begin
            plan.push_back(p);
            headers++;
          end else begin
            skipped++;
          end
        end
      end
      play_plan(20);
    end
    note($sformatf("%0d near-miss headers, %0d rule fields with no header that misses in that field alone", headers, skipped));
    if (skipped > headers / 10) fail($sformatf("%0d rule fields with no near-miss header", skipped));
    drain();

    // Crossings in all four stages at once make every bank send flips of every stage together. Once the
    // queues are empty every crossed rule must burst, hit in its stage alone to give the merged action.
    for (int s = 0; s < STAGES; s++) begin
      flag_rules[FLAG_EVERY][s] = dense[s];
      foreach (dense[s][i]) set_threshold(s, dense[s][i], 900);
    end
    set_window(1);
    for (int w = 0; w < DENSE_WINDOWS; w++) begin
      longint required;
      int crossed;
      close_window(close_at);
      wait_for_cycle(close_at + 40);
      plan_dense_crossings(dense, 1500);
      drain();
      model.flips_settled(cycle);
      required = model.burst_required;
      plan_each_stage(100);
      drain();
      crossed = 0;
      for (int s = 0; s < STAGES; s++) crossed += dense[s].size();
      if (model.burst_required - required < crossed)
        fail($sformatf("window %0d: %0d of %0d crossed rules were required to burst", w, model.burst_required - required, crossed));
    end

    // With a close in every cycle, ten flips of one stage keep its flip queue above eight places, so the
    // banks hold. Four more updates of that stage queue up in each bank meanwhile. When the ticks stop,
    // the banks start again with the flip queue still holding eight, and issue four rounds of eight flips.
    // The second time one more close is sent into those rounds, so that a message lost or read twice there
    // also shows in the stage's epoch.
    for (int k = 0; k < 2 * STAGES; k++) begin
      int s;
      int queued [$];
      int spare [$];
      s = k % STAGES;
      for (int b = 0; b < BANKS; b++) begin
        int taken;
        taken = 0;
        foreach (dense[s][i]) begin
          if (bank_of(s, dense[s][i]) != b) continue;
          if (taken < 4) queued.push_back(dense[s][i]);
          else spare.push_back(dense[s][i]);
          taken++;
        end
      end
      congested_until = cycle + 1000000;
      ticks_on(1);
      traffic(TICK_LEAD + 10);
      for (int k = 0; k < 10; k++) plan_rules(s, '{spare[k]}, 1500);
      play_plan(20);
      plan_rules(s, queued, 1500);
      play_plan(10);
      if (k < STAGES) ticks_off();
      else ticks_off_then_one(5 + 2 * s);
      verify_flips();
    end

    // Stage 1 holds the banks while every bank queues three rounds of updates. Missing closes then leave
    // the flip queue of stage 0 at one message with eight updates of stage 0 at issue, so the banks must
    // hold before the next round issues, or the closes in every cycle take that queue to 17 messages.
    congested_until = cycle + 1000000;
    ticks_on(1);
    traffic(TICK_LEAD + 10);
    for (int k = 0; k < 9; k++) plan_rules(1, '{dense[1][k]}, 1500);
    play_plan(30);

    // stage 1 on banks 0 to 3 first, so stage 1 ends seven above stage 0
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        int s;
        int on_bank [$];
        s = (round == 0 && b < 4) ? 1 : 0;
        foreach (dense[s][i]) if (bank_of(s, dense[s][i]) == b) on_bank.push_back(dense[s][i]);
        plan_rules(s, '{on_bank[4 + round]}, 1500);
      end
    end
    play_plan(20);

    // first round, then stage 0 down to one message
    ticks_skip(2);
    traffic(TICK_LEAD + 20);
    ticks_skip(3);
    traffic(TICK_LEAD + 20);
    ticks_off();
    verify_flips();

    // A bank held by a full flip queue takes every update already in the pipeline behind the stall, ten
    // headers of four updates, so its queue fills to 48 of its 54 places. Every count is read back.
    for (int b = 0; b < BANKS; b++) begin
      int filler;
      int target [STAGES];
      filler = b % STAGES;
      congested_until = cycle + 1000000;
      ticks_on(1);
      traffic(TICK_LEAD + 10);
      for (int k = 0; k < 10; k++) plan_rules(filler, '{dense[filler][(5 * k + b) % dense[filler].size()]}, 1500);
      play_plan(20);
      p.length = 14'(random.range(64, 1500));
      // some sets of four targets have no header, as a lower rule of a stage also matches, so another set is drawn
      for (int k = 0; k < 24; k++) begin
        bit found;
        found = 0;
        for (int draw = 0; draw < 20 && !found; draw++) begin
          for (int s = 0; s < STAGES; s++) begin
            int on_bank [$];
            foreach (dense[s][i]) if (bank_of(s, dense[s][i]) == b) on_bank.push_back(dense[s][i]);
            target[s] = on_bank[random.range(0, on_bank.size() - 1)];
          end
          found = header_for_targets(target, p.header);
        end
        if (found) plan.push_back(p);
        else fail($sformatf("no header hits rules %0d, %0d, %0d and %0d of bank %0d", target[0], target[1], target[2], target[3], b));
      end
      // the hold lasts while every cycle closes a window, so the ticks stop before the plan can drain
      traffic(40);
      ticks_off();
      drain();
    end
    congested_until = 0;
    close_rate(dense);
    read_counters(ENTRIES, 0);
  endtask

  // Updates into one bank while the banks hold for flip queue room. With window length 1, a tick in every
  // cycle and threshold 0, every hit falls in a window of its own and flips its rule. H1 hits a stage 0 rule
  // of the bank alone, one update a cycle, and its flips fill the flip queue of stage 0, so the banks hold for
  // as long as the ticks come. A few updates into the hold the headers turn to H4, which hits a rule of the
  // bank in every stage, four updates a cycle, until upd_stall stops the ingress, and ten headers of four
  // updates still arrive behind the stall. A counter read sent once the ingress has stopped queues behind
  // them, so with seven updates of H1 waiting at the switch the bank queue takes 7 + 4 + 40 updates and the
  // read. Once the ticks slow down or stop, every count is read back.
  localparam int FLOOD_HEADERS = 24;
  localparam int FLOOD_HOLD = 100;
  int flood_rule [BANKS][STAGES];

  // an exact rule of stage s on bank b that a header can hit, in the stage's rule window unless it has no free one
  task automatic choose_flood_rule(int s, int b);
    int places [$];
    int pick;
    int place;
    flood_rule[b][s] = -1;
    for (int pass = 0; pass < 2 && flood_rule[b][s] < 0; pass++) begin
      for (place = (b - 2 * s + 16) % 8; place < RULES; place += 8)
        if (!rules.active[s][place] && (place / 64 == rule_window[s] / 64) == (pass == 0)) places.push_back(place);
      while (places.size() > 0 && flood_rule[b][s] < 0) begin
        pick = random.range(0, places.size() - 1);
        place = places[pick];
        places.delete(pick);
        make_distinct_rule(s, place);
        if (rules.hittable(random, s, place)) flood_rule[b][s] = place;
        else rules.drop_rule(s, place);
      end
    end
    if (flood_rule[b][s] < 0) fail($sformatf("no rule of stage %0d on bank %0d can be hit alone", s, b));
  endtask

  // lead headers of H1, then H4 up to the stall, a read into the hold, and the ticks slowed or stopped
  task automatic held_flood(int b, int lead, bit slow);
    int target [STAGES];
    int s;
    planned_t p;
    longint limit;
    longint accepted;
    longint ready_high;
    bit [63:0] data;
    congested_until = cycle + 1000000;
    ticks_on(1);
    traffic(TICK_LEAD + 10);
    accepted = accepted_count;
    p.valid = 1;
    for (int k = 0; k < lead + FLOOD_HEADERS; k++) begin
      for (int t = 0; t < STAGES; t++) target[t] = (t == 0 || k >= lead) ? flood_rule[b][t] : -1;
      p.length = 14'(random.range(64, 1518));
      if (header_for_targets(target, p.header)) plan.push_back(p);
      else fail($sformatf("no header hits bank %0d with targets %0d, %0d, %0d and %0d", b, target[0], target[1], target[2], target[3]));
    end
    limit = cycle + lead + FLOOD_HEADERS + 100;
    while (hdr_ready === 1'b1 && cycle < limit) @(negedge clk);
    if (hdr_ready === 1'b1) fail($sformatf("bank %0d: the updates of the held bank never stopped the ingress", b));
    accepted = accepted_count - accepted;
    ready_high = 0;
    s = random.range(0, STAGES - 1);
    fork
      check_register(counter_address(0, s, flood_rule[b][s]));
      begin
        for (int i = 0; i < FLOOD_HOLD; i++) begin
          @(negedge clk);
          if (hdr_ready === 1'b1) ready_high++;
        end
        if (slow) ticks_on(100);
        else ticks_off();
      end
    join
    if (ready_high > 0) fail($sformatf("bank %0d: hdr_ready high in %0d of %0d cycles while the banks held", b, ready_high, FLOOD_HOLD));
    drain();
    if (slow) ticks_off();
    for (int t = 0; t < STAGES; t++) begin
      read_register(counter_address(0, t, flood_rule[b][t]), data);
      if (data != model.counter_word(t, flood_rule[b][t]))
        fail($sformatf("bank %0d, %0d headers of one update first: stage %0d rule %0d counter %016h, expected %016h", b, lead, t,
                       flood_rule[b][t], data, model.counter_word(t, flood_rule[b][t])));
    end
    note($sformatf("bank %0d, %0d headers of one update first: %0d headers taken before the ingress stopped, read of stage %0d in the hold",
                   b, lead, accepted, s));
  endtask

  task automatic run_held_flood();
    int leads [$];
    int first;
    int step;
    int b;
    drain();
    ticks_off();
    // The flip queue of stage 0 gains a message a cycle, a flip and a close in and one out, and the banks
    // hold from the eleventh update of H1 on, so 11 to 17 headers of H1 leave 1 to 7 of their updates
    // waiting when those of H4 arrive.
    leads = '{11, 12, 13, 15, 16, 17};
    first = random.range(0, BANKS - 1);
    step = random.range(0, leads.size() - 1);
    for (int i = 0; i < leads.size(); i++)
      for (int s = 0; s < STAGES; s++) choose_flood_rule(s, (first + 3 * i) % BANKS);
    for (int s = 0; s < STAGES; s++) setup_stage(s);
    default_traffic();
    generate_mode = GENERATE_IDLE;
    for (int i = 0; i < leads.size(); i++)
      for (int s = 0; s < STAGES; s++) set_threshold(s, flood_rule[(first + 3 * i) % BANKS][s], 0);
    set_window(1);
    for (int i = 0; i < leads.size(); i++) begin
      b = (first + 3 * i) % BANKS;
      held_flood(b, leads[(i + step) % leads.size()], i % 2 == 1);
    end
    verify_flips();
  endtask

  // headers one a cycle, each on the next rule of every stage in turn, with lengths that pass every threshold
  task automatic plan_round_robin(int lists [STAGES][$], int count, output int skipped);
    int target [STAGES];
    planned_t p;
    skipped = 0;
    p.valid = 1;
    for (int k = 0; k < count; k++) begin
      bit found;
      p.length = 14'(random.range(1000, 16383));
      // a set of four targets without a header is replaced by one with the later stages moved along
      found = 0;
      for (int shift = 0; shift < 8 && !found; shift++) begin
        for (int s = 0; s < STAGES; s++) target[s] = lists[s][(k + shift * s) % lists[s].size()];
        found = header_for_targets(target, p.header);
      end
      if (found) plan.push_back(p);
      else skipped++;
    end
  endtask

  // Window closes at the rate limit of the flip queues and above it, with every rule of every stage
  // flipping in every window.
  localparam int CLOSE_SPACING = 257;
  localparam int CLOSE_WINDOWS = 3;

  task automatic close_rate(int lists [STAGES][$]);
    longint first_close;
    longint ready_low;
    longint accepted;
    longint required;
    longint ticking;
    int closes;
    int skipped;
    int crossed;
    real headers_per_cycle;
    real updates_per_cycle;

    // one close in 257 cycles: the banks never hold
    drain();
    set_window(1);
    crossed = 0;
    for (int s = 0; s < STAGES; s++) crossed += lists[s].size();
    ready_low = ready_low_cycles;
    closes = model.closes.size();
    ticks_on(CLOSE_SPACING);
    while (model.closes.size() == closes) @(negedge clk);
    first_close = model.closes[$];
    plan_round_robin(lists, (CLOSE_WINDOWS + 1) * CLOSE_SPACING, skipped);
    if (skipped > 0) fail($sformatf("no header hits the rules of %0d places of the close rate traffic", skipped));
    measured_packets = 0;
    measured_updates = 0;
    measure_start = first_close;
    measure_length = CLOSE_WINDOWS * CLOSE_SPACING;
    // the last close leaves a window in which every rule has flipped
    while (model.closes.size() < closes + CLOSE_WINDOWS + 1) @(negedge clk);
    tick_mode = 0;
    play_plan(HEADER_TO_ACTION + 10);
    headers_per_cycle = real'(measured_packets) / real'(measure_length);
    updates_per_cycle = real'(measured_updates) / real'(measure_length);
    note($sformatf("closes %0d cycles apart: %.4f headers and %.4f updates per cycle over %0d windows", CLOSE_SPACING,
                   headers_per_cycle, updates_per_cycle, CLOSE_WINDOWS));
    if (ready_low_cycles != ready_low)
      fail($sformatf("hdr_ready low for %0d cycles with closes %0d cycles apart", ready_low_cycles - ready_low, CLOSE_SPACING));
    if (measured_packets != measure_length || measured_updates != 4 * measure_length)
      fail($sformatf("closes %0d cycles apart: %0d headers and %0d updates in %0d cycles", CLOSE_SPACING,
                     measured_packets, measured_updates, measure_length));
    measure_start = 64'sh3fff_ffff_ffff;
    drain();
    model.flips_settled(cycle);
    required = model.burst_required;
    plan_each_stage(100);
    drain();
    if (model.burst_required - required < crossed)
      fail($sformatf("closes %0d cycles apart: %0d of %0d rules were required to burst", CLOSE_SPACING, model.burst_required - required, crossed));

    // a close in every cycle: the flip queues hold the banks and the ingress stops until the ticks end
    ready_low = ready_low_cycles;
    accepted = accepted_count;
    congested_until = cycle + 1000000;
    ticks_on(1);
    traffic(TICK_LEAD + 10);
    plan_round_robin(lists, 2 * CLOSE_SPACING, skipped);
    if (skipped > 0) fail($sformatf("no header hits the rules of %0d places of the close rate traffic", skipped));
    ticking = cycle;
    traffic(CLOSE_SPACING);
    ticks_off();
    ticking = cycle - ticking;
    note($sformatf("a close every cycle: %0d headers in %0d cycles, hdr_ready low %0d cycles", accepted_count - accepted, ticking,
                   ready_low_cycles - ready_low));
    if (ready_low_cycles == ready_low) fail("a close in every cycle never stopped the ingress");
    play_plan(20);
    verify_flips();
  endtask

  task automatic run_idle_windows();
    int s;
    int x;
    bit [63:0] data;
    s = 0;
    make_rules(s, 12, 10, 20);
    x = choose_rule(s);
    setup_stage(s);
    set_threshold(s, x, 1000);
    set_window(4000);
    default_traffic();
    length_min = 64;
    length_max = 1500;
    avoid[s][x] = 1;
    valid_percent = 60;
    plan_hits(s, x, 9, 100, 3);
    traffic(100);
    read_register(counter_address(1, s, x), data);
    if (data[30:0] != 900 || data[63]) fail($sformatf("burst word %016h before the idle windows, expected 900 bytes", data));

    // many more windows than any epoch field could count
    set_window(1);
    ticks_on(1);
    traffic(700);
    ticks_off();
    set_window(4000);
    read_register(counter_address(1, s, x), data);
    if (data[30:0] != 0 || data[63]) fail($sformatf("burst word %016h after the idle windows, expected empty", data));
    plan_hits(s, x, 2, 100, 3);
    traffic(60);
    read_register(counter_address(1, s, x), data);
    if (data[30:0] != 200 || data[63]) fail($sformatf("burst word %016h after two hits, expected 200 bytes and no flip", data));
    plan_hits(s, x, 10, 100, 2);
    traffic(80);
    read_register(counter_address(1, s, x), data);
    if (data[30:0] != 1200 || !data[63]) fail($sformatf("burst word %016h, expected 1200 bytes and a flip", data));
    plan_hits(s, x, 6, 100, 1);
    traffic(60);

    // short windows with every rule hit and flipping, so that flips and closes fill the flip queues
    for (int i = 0; i < rules.active_list[s].size(); i++) set_threshold(s, rules.active_list[s][i], 32'(random.range(0, 300)));
    avoid[s][x] = 0;
    valid_percent = 100;
    hit_percent = 100;
    set_window(3);
    // the flip queues back up here, so updates can land windows later than the model's usual band
    congested_until = cycle + 1000000;
    ticks_on(1);
    traffic(600);
    ticks_off();
    verify_flips();
  endtask

  task automatic run_core_reset();
    int s;
    int x;
    int tag;
    bit got;
    bit [63:0] data;
    bit [1:0] status;
    ring_frame frame;
    s = 2;
    make_rules(s, 12, 10, 20);
    x = choose_rule(s);
    setup_stage(s);
    set_threshold(s, x, 500);
    default_traffic();
    length_min = 64;
    length_max = 1500;
    focus_stage = s;
    focus_rule = x;
    focus_percent = 30;
    traffic(400);

    // reset with a counter read pending
    while (dut_busy) @(negedge clk);
    dut_busy = 1;
    tag = allocate_tag();
    tag_node[tag] = 0;
    frame = request_frame(0, counter_address(0, s, x), '0, dut_hops(), tag);
    frame.gap = 1;
    tx_queue.push_back(frame);
    @(tx_started);
    repeat (6) @(negedge ring_clk);
    #(0.3 * period_ns);
    core_reset_checked(10.3 * period_ns);
    wait_tag(tag, 3000, got);
    if (!got) fail("request pending across the core reset got no response");
    else if (tag_status[tag] != 2'd1 || tag_data[tag] != 0)
      fail($sformatf("request pending across the core reset answered status %0d data %016h, expected status 1", tag_status[tag], tag_data[tag]));
    tag_busy[tag] = 0;
    dut_busy = 0;

    // access in the first cycle after: registers read as reset, counters as walked
    dut_access(0, {3'd0, 13'h0}, '0, status, data);
    if (status == 0 && data != 0) fail($sformatf("default action %016h after reset", data));
    dut_access(0, counter_address(1, s, x), '0, status, data);
    if (status == 0 && data != {1'b0, 32'hffff_ffff, 31'd0}) fail($sformatf("burst word %016h after reset", data));
    traffic(100);

    // field and action words survive; profiles and enables come back
    for (int f = 0; f < FIELDS; f++) write_register(match_address(s, 'h10 + f), 64'(rules.offset[s][f]));
    write_enable(s, active_mask(s));
    configured[s] = 1;
    traffic(600);

    // core reset while a response is on the ring: the ring domain sends it whole
    begin
      bit [63:0] profile_value;
      profile_value = 64'(model.profile[s][3]);
      while (dut_busy) @(negedge clk);
      dut_busy = 1;
      tag = allocate_tag();
      tag_node[tag] = 0;
      frame = request_frame(0, match_address(s, 'h13), '0, dut_hops(), tag);
      frame.gap = 1;
      tx_queue.push_back(frame);
      while (!(ring_out_valid === 1'b1 && ring_out_sof === 1'b1)) @(negedge ring_clk);
      #(0.1 * period_ns);
      core_reset_checked(8.3 * period_ns);
      wait_tag(tag, 3000, got);
      if (!got) fail("response under way at a core reset was lost");
      else if (tag_status[tag] != 0 || tag_data[tag] != profile_value)
        fail($sformatf("response under way at a core reset arrived as status %0d data %016h, expected status 0 data %016h",
                       tag_status[tag], tag_data[tag], profile_value));
      tag_busy[tag] = 0;
      dut_busy = 0;
    end
    for (int f = 0; f < FIELDS; f++) write_register(match_address(s, 'h10 + f), 64'(rules.offset[s][f]));
    write_enable(s, active_mask(s));
    configured[s] = 1;
    traffic(200);

    // A read whose last flit enters the node as the pin falls is aborted before the hub takes it, or
    // waits out the reset and is made after it. Either way it returns the default action's reset value.
    write_register({3'd0, 13'h0}, 64'h0000_0000_5a5a_0001);
    while (dut_busy) @(negedge clk);
    dut_busy = 1;
    tag = allocate_tag();
    tag_node[tag] = 0;
    frame = request_frame(0, {3'd0, 13'h0}, '0, dut_hops(), tag);
    frame.gap = 1;
    tx_queue.push_back(frame);
    @(tx_started);
    @(negedge ring_clk);
    core_reset_checked(6.3 * period_ns);
    wait_tag(tag, 3000, got);
    if (!got) fail("read sent as the core reset fell got no response");
    else if (tag_status[tag] > 2'd1 || tag_data[tag] != 0)
      fail($sformatf("read sent as the core reset fell answered status %0d data %016h, expected status 0 or 1 and data 0",
                     tag_status[tag], tag_data[tag]));
    tag_busy[tag] = 0;
    dut_busy = 0;

    // shortest legal pulse, and a threshold write that reaches the counter during the walk
    @(negedge clk);
    fork
      core_reset_checked(2.0 * period_ns);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        repeat (12) @(negedge clk);
        if (hdr_ready === 1'b1) fail("hdr_ready high before the threshold write of the walk was sent");
        dut_access(1, counter_address(2, s, x), 64'd800, status, data);
        if (status != 0) fail($sformatf("threshold write sent during the walk answered status %0d", status));
      end
    join
    if (last_request_clk >= walk_end)
      fail($sformatf("threshold write of the walk reached the node at cycle %0d, after the walk ended at %0d", last_request_clk, walk_end));
    read_register(counter_address(1, s, x), data);
    if (data[62:31] != 32'd800) fail($sformatf("burst word %016h after a threshold write held over the walk, expected threshold 800", data));
    for (int f = 0; f < FIELDS; f++) write_register(match_address(s, 'h10 + f), 64'(rules.offset[s][f]));
    write_enable(s, active_mask(s));
    configured[s] = 1;
    traffic(500);

    // resets of exactly two periods, idle and in traffic
    core_reset_minimum(s, 0, 0);
    core_reset_minimum(s, 1, 0);
    core_reset_minimum(s, 0, 1);
    core_reset_minimum(s, 1, 1);
    traffic(200);
  endtask

  // a request outside the model, answered through raced_answer or peek_register
  task automatic send_request(bit write, bit [15:0] address, bit [63:0] data, output int tag);
    ring_frame frame;
    while (dut_busy) @(negedge clk);
    dut_busy = 1;
    ring_requests++;
    tag = allocate_tag();
    tag_node[tag] = 0;
    frame = request_frame(write, address, data, dut_hops(), tag);
    frame.gap = 1;
    tx_queue.push_back(frame);
  endtask

  task automatic peek_register(bit [15:0] address, output bit [63:0] data);
    int tag;
    bit got;
    send_request(0, address, '0, tag);
    wait_tag(tag, 4000, got);
    data = tag_data[tag];
    if (!got) fail($sformatf("no response to the read of %04h", address));
    else if (tag_status[tag] != 0) fail($sformatf("read of %04h answered status %0d", address, tag_status[tag]));
    tag_busy[tag] = 0;
    dut_busy = 0;
  endtask

  // The answer to a request sent across core resets. A node that never answers is freed with a ring
  // reset, and the sweep goes on.
  task automatic raced_answer(int tag, bit write, bit [15:0] address, output bit [1:0] status);
    bit got;
    string access;
    access = $sformatf("%s of %04h sent across a core reset", write ? "write" : "read", address);
    wait_tag(tag, 3000, got);
    status = 2'd3;
    if (!got) begin
      fail({access, " got no answer"});
      ring_reset(4);
      repeat (10) @(negedge ring_clk);
      ring_reset_active = 0;
    end else begin
      status = tag_status[tag];
      if (status > 2'd1) fail($sformatf("%s answered status %0d", access, status));
      else if ((status == 2'd1 || write) && tag_data[tag] != 0) fail($sformatf("%s answered status %0d with data %016h", access, status, tag_data[tag]));
      tag_answered[tag] = cycle;
    end
    tag_busy[tag] = 0;
    dut_busy = 0;
  endtask

  // registers written across resets: window length, a profile of stage 0, a threshold and a staging piece,
  // which has no reset value
  localparam int RACED_WINDOW = 0;
  localparam int RACED_PROFILE = 1;
  localparam int RACED_THRESHOLD = 2;
  localparam int RACED_STAGING = 3;

  function automatic bit [15:0] raced_address(int kind, int rule);
    case (kind)
      RACED_WINDOW: return {3'd0, 13'h1};
      RACED_PROFILE: return match_address(0, 'h10 + rule % FIELDS);
      RACED_STAGING: return match_address(rule % STAGES, (rule / STAGES) % 4);
      default: return counter_address(2, rule % STAGES, rule);
    endcase
  endfunction

  function automatic bit [15:0] raced_read_address(int kind, bit [15:0] address);
    return kind == RACED_THRESHOLD ? counter_address(1, int'(address[9:8]), int'(address[7:0])) : address;
  endfunction

  function automatic bit [63:0] raced_value(int kind);
    case (kind)
      RACED_WINDOW: return 64'(random.range(1, 16'hffff));
      RACED_PROFILE: return 64'(random.range(1, 63));
      RACED_STAGING: return random.next();
      default: return 64'(random.range(0, 32'h7fff_ffff));
    endcase
  endfunction

  function automatic bit [63:0] raced_field(int kind, bit [63:0] data);
    return kind == RACED_THRESHOLD ? 64'(data[62:31]) : data;
  endfunction

  function automatic bit [63:0] model_register(int kind, bit [15:0] address);
    case (kind)
      RACED_WINDOW: return 64'(model.window_length);
      RACED_PROFILE: return 64'(model.profile[0][int'(address[3:0])]);
      RACED_STAGING: return model.staging[int'(address[15:13]) - 1][64 * int'(address[1:0]) +: 64];
      default: return 64'(model.threshold[int'(address[9:8]) * 256 + int'(address[7:0])]);
    endcase
  endfunction

  // rows of the outcome table around a core reset, and the row that the ports leave open
  localparam int ROW_BEFORE = 0;
  localparam int ROW_AT = 1;
  localparam int ROW_AFTER = 2;
  localparam int ROW_OPEN = 3;
  int race_rows [4][4];
  int race_aborted [4];

  function automatic string row_name(int row);
    case (row)
      ROW_BEFORE: return "before R";
      ROW_AT: return "at R";
      ROW_AFTER: return "after R";
      default: return "open";
    endcase
  endfunction

  function automatic void clear_rows();
    for (int kind = 0; kind < 4; kind++) begin
      for (int row = 0; row < 4; row++) race_rows[kind][row] = 0;
    end
    for (int row = 0; row < 4; row++) race_aborted[row] = 0;
  endfunction

  function automatic string row_counts();
    string text;
    int total;
    text = "";
    for (int row = 0; row < 4; row++) begin
      total = race_rows[0][row] + race_rows[1][row] + race_rows[2][row] + race_rows[3][row];
      text = {text, $sformatf("%s%s %0d (%0d/%0d/%0d/%0d, %0d with status 1)", row == 0 ? "" : ", ", row_name(row), total,
                              race_rows[RACED_WINDOW][row], race_rows[RACED_PROFILE][row], race_rows[RACED_THRESHOLD][row],
                              race_rows[RACED_STAGING][row], race_aborted[row])};
    end
    return text;
  endfunction

  // R is the third ring edge after the raise, and e the ring edge of the last flit. Of two resets, the
  // second shares the first one's event when it begins before that event's acknowledge, raised one ring
  // edge after R, has crossed into the clk domain (two clk edges, or three through a slow synchronizer).
  // Otherwise it raises its own event at its first interval edge or later, so only e before the earliest
  // R of that event is settled. The rest is left open.
  function automatic int raced_row(longint e);
    longint first;
    longint crossed;
    first = raise_ring[0] + 3;
    if (e < first) return ROW_BEFORE;
    if (raise_edges.size() > 1) begin
      crossed = ring_edge_clk[(first + 1) % 1024] + 2;
      if (raise_edges[1] >= crossed + 2 && e < raise_ring[1] + 3) return ROW_BEFORE;
      if (raise_edges[1] >= crossed) return ROW_OPEN;
    end
    return e == first ? ROW_AT : ROW_AFTER;
  endfunction

  // Before R a write is made ahead of the reset, answered with status 0 or 1, or never made, answered with
  // status 1, so the register holds the reset value, or where it has none the old or the written one, and
  // one whose last flit came after the raise cannot have been made. At R or later it waits, is made after the reset with status 0 and holds its own
  // value. An open write holds either, and the model follows what is read.
  int made_with_status_1;

  task automatic settle_raced_write(int kind, bit [15:0] address, bit [63:0] value, bit [1:0] status, int row, bit after_raise);
    bit [63:0] data;
    bit [63:0] field;
    bit [63:0] expected;
    string text;
    string access;
    if (status > 2'd1) return;
    peek_register(raced_read_address(kind, address), data);
    field = raced_field(kind, data);
    expected = model_register(kind, address);
    access = $sformatf("write %04h of %0h with its last flit %s, answered with status %0d,", address, value, row_name(row), status);
    if (kind == RACED_STAGING && status == 2'd0 && row == ROW_BEFORE) expected = value;
    case (row)
      ROW_BEFORE: begin
        if (status == 2'd0 && after_raise) fail({access, " though it reached the node after the raise"});
        // with status 1 the hub may have made it, its response meeting the event in the node
        if (kind == RACED_STAGING && status == 2'd1 && field == value) begin
          expected = value;
          made_with_status_1++;
        end
        if (field != expected) begin
          fail($sformatf("%s reads %0h after the walk, expected %0h", access, field, expected));
        end else if (kind == RACED_STAGING) begin
          model.request_sent(1, address, field, cycle);
          text = model.write_done(address, field, 2'd0, '0, cycle, cycle);
          if (text != "") fail(text);
        end
      end
      ROW_AT, ROW_AFTER: begin
        if (status != 2'd0) begin
          fail({access, " expected status 0"});
        end else if (field != value) begin
          fail($sformatf("%s reads %0h after the walk, expected its own value", access, field));
        end else begin
          model.request_sent(1, address, value, cycle);
          text = model.write_done(address, value, 2'd0, '0, cycle, cycle);
          if (text != "") fail(text);
        end
      end
      default: begin
        if (status == 2'd1 && field != expected) begin
          fail($sformatf("%s was made: reads %0h after the walk, expected %0h", access, field, expected));
        end else if (status == 2'd0 && field == value && field != expected) begin
          model.request_sent(1, address, value, cycle);
          text = model.write_done(address, value, 2'd0, '0, cycle, cycle);
          if (text != "") fail(text);
        end else if (field != expected) begin
          fail($sformatf("%s reads %0h after the walk, expected %0h or the value", access, field, expected));
        end
      end
    endcase
  endtask

  // One write raced against core resets. The pin falls lead_ns after the frame's first flit leaves the
  // master, and with gap_ns set it falls again gap_ns after it first rose.
  task automatic raced_write(int kind, int rule, real lead_ns, real gap_ns, output bit [1:0] status);
    int tag;
    int row;
    bit after_raise;
    bit [15:0] address;
    bit [63:0] value;
    address = raced_address(kind, rule);
    value = raced_value(kind);
    if (kind == RACED_STAGING) write_register(address, ~value);
    send_request(1, address, value, tag);
    last_flit_edge[tag] = -1;
    @(tx_started);
    #(lead_ns);
    raise_edges.delete();
    raise_ring.delete();
    fork
      core_reset_checked(2.2 * period_ns, gap_ns);
      raced_answer(tag, 1, address, status);
    join
    row = raced_row(last_flit_edge[tag]);
    after_raise = raise_edges.size() == 1 && last_flit_clk[tag] >= raise_edges[0];
    traffic(40);
    settle_raced_write(kind, address, value, status, row, after_raise);
    race_rows[kind][row]++;
    if (status == 2'd1) race_aborted[row]++;

    // a normal access afterwards, with no ring reset
    write_register(address, raced_value(kind));
    check_register(raced_read_address(kind, address));
  endtask

  // half-cycle steps across both ends of the lead, two-cycle steps between
  function automatic real race_lead(int step);
    if (step < 25) return 0.3 + 0.5 * step;
    if (step < 33) return 12.3 + 2.0 * (step - 24);
    if (step < 50) return 30.3 + 0.5 * (step - 33);
    return 40.3 + 4.0 * (step - 50);
  endfunction

  task automatic run_reset_race();
    bit [1:0] status;
    int answers [4];
    default_traffic();
    valid_percent = 40;
    answers = '{0, 0, 0, 0};

    // The last flit enters the node 22 clk cycles after the first leaves the master. A pin that falls up to 6
    // cycles after the first flit puts R before the last flit, 6 to 10 cycles puts it on the last flit, and
    // later puts it after. From about 31 cycles on the hub makes a write to its own register before the raise.
    clear_rows();
    for (int step = 0; step < 60; step++) begin
      raced_write(step % 4, random.range(0, RULES - 1), race_lead(step) * period_ns, 0.0, status);
      answers[status]++;
    end
    note({"raced writes by their last flit, all (window, profile, threshold, staging): ", row_counts()});
    note($sformatf("staging writes made before the reset though answered with status 1: %0d", made_with_status_1));
    if (answers[0] == 0 || answers[1] == 0) fail("the raced reset never fell on both sides of the request");
    for (int kind = 0; kind < 4; kind++) begin
      for (int row = ROW_BEFORE; row <= ROW_AFTER; row++) begin
        if (race_rows[kind][row] == 0) fail($sformatf("no raced write to %04h had its last flit %s", raced_address(kind, 0), row_name(row)));
      end
    end

    // The same race behind a short reset 18 cycles earlier, whose acknowledge is still on its way back when
    // the raced reset comes, so that the hub may be open while the raced event travels to the ring domain.
    clear_rows();
    for (int step = 0; step <= 28; step++) begin
      raced_write(step % 3, random.range(0, RULES - 1), (0.3 + 0.5 * step) * period_ns, 18.0 * period_ns, status);
      answers[status]++;
    end
    note({"raced writes behind a short reset by their last flit: ", row_counts()});
    note($sformatf("raced writes answered: %0d with status 0, %0d with status 1, %0d not at all", answers[0], answers[1], answers[3]));
  endtask

  task automatic run_core_reset_twice();
    bit [1:0] status;
    int answers [4];
    default_traffic();
    valid_percent = 40;
    answers = '{0, 0, 0, 0};
    clear_rows();

    // The second pulse falls 2 to 24 cycles after the first rises, in four phases of ring_clk. The frame
    // starts with the first pulse, so the node takes the request between the two resets or just after them.
    for (int gap = 2; gap <= 24; gap += gap < 10 ? 2 : 1) begin
      for (int phase = 0; phase < 4; phase++) begin
        raced_write((gap + phase) % 3, random.range(0, RULES - 1), (0.3 + phase) * period_ns, gap * period_ns, status);
        answers[status]++;
      end
    end
    note($sformatf("writes across two resets answered: %0d with status 0, %0d with status 1, %0d not at all", answers[0], answers[1], answers[3]));
    note({"writes across two resets by their last flit: ", row_counts()});
    if (answers[0] == 0 || answers[1] == 0) fail("the two resets never fell on both sides of the request");
  endtask

  task automatic run_ring_reset();
    int s;
    int x;
    int tag;
    bit [63:0] data;
    bit [1:0] status;
    ring_frame frame;
    longint acts_before;
    longint taken_at;
    s = 1;
    make_rules(s, 12, 10, 20);
    x = choose_rule(s);
    setup_stage(s);
    write_register({3'd0, 13'h0}, 64'h1234_5678);
    write_register(match_address(s, 0), 64'h0123_4567_89ab_cdef);
    default_traffic();
    focus_stage = s;
    focus_rule = x;
    focus_percent = 40;
    traffic(200);

    // ring reset with a counter read pending
    tag = allocate_tag();
    tag_node[tag] = 0;
    frame = request_frame(0, counter_address(0, s, x), '0, dut_hops(), tag);
    frame.gap = 1;
    tx_queue.push_back(frame);
    @(tx_started);
    repeat (3) @(negedge ring_clk);
    #(0.2 * ring_period_ns);
    acts_before = act_count;
    ring_reset(6);
    tag_busy[tag] = 0;

    // read in the first ring cycle after the interval, the third edge after the pin's last low sample
    placed_read(counter_address(0, s, x), ring_last_low + 3, status, data, taken_at);
    if (taken_at != ring_last_low + 3)
      fail($sformatf("read after the ring reset sampled at ring edge %0d, expected %0d", taken_at, ring_last_low + 3));
    if (status != 0) fail($sformatf("read after the ring reset answered status %0d", status));
    if (act_count - acts_before < 20) fail("packet traffic stopped during the ring reset");
    traffic(300);

    // a frame cut by the reset is dropped whole
    tx_hold = 1;
    frame = request_frame(1, match_address(s, 0), 64'hdead_beef, dut_hops(), 255);
    frame.tag = -1;
    tx_queue.push_back(frame);
    @(negedge ring_clk);
    fork
      ring_reset(4);
      begin
        repeat (1) @(negedge ring_clk);
        tx_hold = 0;
      end
    join
    ring_reset_active = 0;
    repeat (40) @(negedge ring_clk);
    check_register(match_address(s, 0));
    check_register({3'd0, 13'h0});
    traffic(200);
    ring_reset_active = 0;

    // resets of exactly two periods, idle and in traffic
    drain();
    ring_reset_minimum(0, 0);
    ring_reset_minimum(1, 0);
    default_traffic();
    traffic(100);
    ring_reset_minimum(0, 1);
    ring_reset_minimum(1, 1);
    traffic(200);
    if (longest_ready_low > 2) fail($sformatf("hdr_ready low for %0d cycles in a row though only the ring was reset", longest_ready_low));
  endtask

  // frames seen entering and leaving the design's node, for the forwarding latency
  bit [16:0] enter_flits [$];
  longint enter_first;
  bit enter_active;
  bit [16:0] leave_flits [$];
  longint leave_first;
  bit leave_active;
  bit [16:0] passing_flits [$][$];
  longint passing_first [$];
  int forward_min;
  int forward_max;
  int forwarded;

  function automatic bit is_own_response(bit [16:0] first);
    return first[11:10] == 2'd2 && tag_busy[first[7:0]] && tag_node[first[7:0]] == 0;
  endfunction

  function automatic void entered(bit [16:0] flits [$], longint first);
    bit [16:0] copy [$];
    if (flits[0][11:10] <= 2'd1 && flits[0][15:12] == 0) return;
    copy = flits;
    if (copy[0][11:10] <= 2'd1) copy[0][15:12] = copy[0][15:12] - 4'd1;
    passing_flits.push_back(copy);
    passing_first.push_back(first);
  endfunction

  task automatic left(bit [16:0] flits [$], longint first);
    int latency;
    if (is_own_response(flits[0])) return;
    if (passing_flits.size() == 0) begin
      fail($sformatf("the node sent a frame starting %04h that nobody sent it", flits[0][15:0]));
      return;
    end
    if (flits != passing_flits[0]) fail($sformatf("forwarded frame starting %04h differs from the one that entered (%04h)", flits[0][15:0], passing_flits[0][0][15:0]));
    latency = int'(first - passing_first[0]);
    if (latency < forward_min) forward_min = latency;
    if (latency > forward_max) forward_max = latency;
    if (latency < 1 || latency > 7) fail($sformatf("forwarding latency %0d ring cycles, outside 1 to 7", latency));
    forwarded++;
    void'(passing_flits.pop_front());
    void'(passing_first.pop_front());
  endtask

  always @(negedge ring_clk) begin
    if (chain && reset_done && ring_rst_n) begin
      if (ring_in_valid && (ring_in_sof || !enter_active)) begin
        if (enter_active) entered(enter_flits, enter_first);
        enter_flits.delete();
        enter_active = ring_in_sof;
        enter_first = ring_cycle;
        if (ring_in_sof) enter_flits.push_back({ring_in_sof, ring_in_data});
      end else if (ring_in_valid) begin
        enter_flits.push_back({1'b0, ring_in_data});
      end else if (enter_active) begin
        entered(enter_flits, enter_first);
        enter_active = 0;
      end
      if (ring_out_valid && (ring_out_sof || !leave_active)) begin
        if (leave_active) left(leave_flits, leave_first);
        leave_flits.delete();
        leave_active = ring_out_sof;
        leave_first = ring_cycle;
        if (ring_out_sof) leave_flits.push_back({ring_out_sof, ring_out_data});
      end else if (ring_out_valid) begin
        leave_flits.push_back({1'b0, ring_out_data});
      end else if (leave_active) begin
        left(leave_flits, leave_first);
        leave_active = 0;
      end
    end
  end

  task automatic neighbour_access(int node, bit write, bit [3:0] register, bit [63:0] data, int gap);
    int tag;
    int hops;
    bit got;
    ring_frame frame;
    hops = node == 3 ? 3 : node - 1;
    tag = allocate_tag();
    tag_node[tag] = node;
    frame = request_frame(write, {12'h000, register}, data, hops, tag);
    frame.gap = gap;
    tx_queue.push_back(frame);
    wait_tag(tag, 4000, got);
    if (!got) fail($sformatf("node %0d gave no response", node));
    else if (tag_status[tag] != 0) fail($sformatf("node %0d answered status %0d", node, tag_status[tag]));
    tag_busy[tag] = 0;
  endtask

  // a request sent while the node has one outstanding is discarded: never answered, never made
  task automatic discarded_request(int stage);
    int tag;
    int spare;
    bit got;
    ring_frame frame;
    while (dut_busy) @(negedge clk);
    dut_busy = 1;
    tag = allocate_tag();
    tag_node[tag] = 0;
    frame = request_frame(0, {3'd0, 13'h1}, '0, dut_hops(), tag);
    frame.gap = 0;
    model.request_sent(0, {3'd0, 13'h1}, '0, cycle);
    tx_queue.push_back(frame);
    spare = allocate_tag();
    tag_node[spare] = 0;
    frame = request_frame(1, match_address(stage, 2), 64'hfeed_0000_0000_0000 | 64'(spare), dut_hops(), spare);
    frame.gap = 1;
    tx_queue.push_back(frame);
    wait_tag(tag, 4000, got);
    if (!got) begin
      fail("no response to the request ahead of a discarded one");
    end else begin
      string text;
      text = model.read_done({3'd0, 13'h1}, tag_status[tag], tag_data[tag], tag_start[tag], tag_finish[tag]);
      if (text != "") fail(text);
    end
    repeat (200) @(negedge clk);
    tag_busy[tag] = 0;
    tag_abandoned[spare] = 1;
    dut_busy = 0;
    check_register(match_address(stage, 2));
  endtask

  task automatic run_ring_chain();
    int sent_far;
    int sent_unknown;
    int s;
    // a ring clock off the four to one ratio, so that the handshakes meet the core clock at every phase
    ring_period_ns = 4.3 * period_ns;
    chain = 1;
    s = 3;
    default_traffic();
    valid_percent = 50;
    generate_mode = GENERATE_RANDOM;
    sent_far = 0;
    sent_unknown = 0;
    fork
      // the design's own accesses, one at a time
      begin
        for (int i = 0; i < 64; i++) begin
          int stage;
          stage = random.range(0, STAGES - 1);
          if (i % 8 == 7) discarded_request(stage);
          case (i % 16)
            0: write_register({3'd0, 13'h0}, 64'(random.next()) & 64'hffff_ffff);
            1: check_register({3'd0, 13'h0});
            2: begin
              write_register(match_address(stage, 'h10 + random.range(0, FIELDS - 1)), 64'(random.range(0, 62)));
              check_register(match_address(stage, 'h10 + random.range(0, FIELDS - 1)));
            end
            3: begin
              write_register(match_address(stage, i % 4), random.next());
              check_register(match_address(stage, i % 4));
            end
            4: check_register(counter_address(0, stage, random.range(0, RULES - 1)));
            5: check_register({3'(6 + i % 2), 13'(random.next())});
            6: check_register(match_address(stage, 'h400 + random.range(0, 64 * FIELDS - 1)));
            7: write_register(counter_address(4 + i % 4, stage, random.range(0, RULES - 1)), 64'h1);
            8: begin
              write_register(match_address(stage, 'h20 + i % 4), '0);
              check_register(match_address(stage, 'h20 + random.range(0, 3)));
            end
            9: check_register(counter_address(1, stage, random.range(0, RULES - 1)));
            10: begin
              write_register(match_address(stage, 'h800 + random.range(0, RULES - 1)), random.next());
              check_register(match_address(stage, 'h800 + random.range(0, RULES - 1)));
            end
            11: begin
              write_register({3'd0, 13'h1}, '0);
              check_register({3'd0, 13'h1});
            end
            12: check_register(counter_address(2 + i % 2, stage, random.range(0, RULES - 1)));
            13: write_register(counter_address(i % 2, stage, random.range(0, RULES - 1)), random.next());
            14: check_register(match_address(stage, 'h24 + random.range(0, 'h3db)));
            15: begin
              write_register({3'd0, 13'(2 + random.range(0, 8000))}, random.next());
              check_register({3'd0, 13'(2 + random.range(0, 8000))});
            end
          endcase
        end
      end
      // passing requests and responses of the other nodes, back to back or nearly
      begin
        for (int i = 0; i < 40; i++) begin
          fork
            neighbour_access(1, i % 2, 4'(i), 64'(random.next()), random.range(0, 2));
            neighbour_access(2, i % 3 == 0, 4'(i), 64'(random.next()), random.range(0, 2));
            neighbour_access(3, i % 2, 4'(i), 64'(random.next()), random.range(0, 3));
          join
          if (i % 4 == 0) begin
            ring_frame frame;
            frame = request_frame(1, 16'h0000, 64'(random.next()), 6 + random.range(0, 8), 0);
            frame.tag = -1;
            frame.gap = 0;
            tx_queue.push_back(frame);
            sent_far++;
          end
          if (i % 5 == 0) begin
            ring_frame frame;
            frame = new();
            frame.tag = -1;
            frame.gap = random.range(0, 2);
            frame.flits.push_back({1'b1, 4'(random.next()), 2'b11, 10'(random.next())});
            for (int k = 0; k < random.range(0, 5); k++) frame.flits.push_back({1'b0, 16'(random.next())});
            tx_queue.push_back(frame);
            sent_unknown++;
          end
          repeat (random.range(0, 30)) @(negedge ring_clk);
        end
      end
    join
    repeat (100) @(negedge ring_clk);
    if (returned.size() != sent_far + sent_unknown)
      fail($sformatf("%0d frames came back around the ring, expected %0d", returned.size(), sent_far + sent_unknown));
    foreach (returned[i]) begin
      if (returned[i].flits[0][11:10] <= 2'd1 && returned[i].flits[0][15:12] < 2)
        fail($sformatf("request came back with hops %0d, expected 2 or more", returned[i].flits[0][15:12]));
    end
    if (passing_flits.size() != 0) fail($sformatf("%0d frames entered the node and never left", passing_flits.size()));
    note($sformatf("%0d frames forwarded by the design's node, latency %0d to %0d ring cycles", forwarded, forward_min, forward_max));
    if (forwarded < 50) fail("too few frames passed the design's node");
  endtask

  // run

  task automatic conclude();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    wait (period_ns > 0.0);
    while (cycle < watchdog_cycles || watchdog_cycles == 0) #(1000.0 * period_ns);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    conclude();
  end

  initial begin
    string text;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    reset_done = 0;
    core_reset_active = 0;
    ring_reset_active = 0;
    core_reset_fall = -1000000;
    ring_reset_fall = -1000000;
    last_ready_low = -1000000;
    congested_until = 0;
    packet_seq = 0;
    accepted_count = 0;
    flushed_count = 0;
    act_count = 0;
    max_latency = 0;
    measure_start = 64'sh3fff_ffff_ffff;
    measure_length = 0;
    measured_packets = 0;
    measured_updates = 0;
    tick_mode = 0;
    tick_period = 1;
    tx_frame = null;
    tx_busy = 0;
    tx_gap = 0;
    tx_hold = 0;
    next_tag = 0;
    ring_requests = 0;
    dut_busy = 0;
    rx_active = 0;
    stray_flits = 0;
    enter_active = 0;
    leave_active = 0;
    forward_min = 1000;
    forward_max = 0;
    forwarded = 0;
    chain = 0;
    ready_seen = 0;
    for (int i = 0; i < 256; i++) begin
      tag_busy[i] = 0;
      tag_done[i] = 0;
      tag_abandoned[i] = 0;
      tag_answered[i] = -TAG_REST;
      tag_node[i] = 0;
    end
    for (int s = 0; s < STAGES; s++) begin
      configured[s] = 0;
      for (int r = 0; r < 256; r++) chosen_rule[s][r] = 0;
    end
    rst_n = 0;
    ring_rst_n = 0;
    nodes_rst_n = 0;
    hdr_valid = 0;
    tick = 0;
    scan_en = 0;
    scan_in = '0;
    master_valid = 0;
    master_sof = 0;
    master_data = '0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    ring_period_ns = 4.0 * period_ns;
    if ($value$plusargs("ring_ns=%s", text)) ring_period_ns = text.atoreal();
    seed = 1;
    foreach (test[i]) seed = seed * 131 + longint'(test[i]);
    if ($value$plusargs("seed=%d", seed)) ;
    watchdog_cycles = 300000;
    trace_ring = $test$plusargs("trace_ring");
    trace_from = 0;
    trace_to = -1;
    if ($value$plusargs("trace_from=%d", trace_from)) trace_to = trace_from + 400;
    if ($value$plusargs("trace_to=%d", trace_to)) ;
    model = new();
    rules = new();
    random = new(64'(seed));
    $display("test %s, seed %0d, clk %.3f ns, ring_clk %.3f ns", test, seed, period_ns, ring_period_ns);

    start_common();
    // each run in a fork of its own, so that Verilator makes each a coroutine of its own; with every
    // run inlined into this process, one C++ function took minutes to compile
    case (test)
      "workload": fork run_workload(); join
      "same_index": begin
        fork run_same_index(); join
        fork run_field_reads(); join
      end
      "same_rule": fork run_same_rule(); join
      "bank_stall": begin
        fork run_bank_stall(); join
        fork run_held_flood(); join
      end
      "install": fork run_install(); join
      "read_race": fork run_read_race(); join
      "burst": begin
        fork run_burst(); join
        fork run_threshold_equal(); join
      end
      "idle_windows": begin
        fork run_idle_windows(); join
        fork run_dense(); join
      end
      "flags": fork run_flags(); join
      "core_reset": begin
        fork run_core_reset(); join
        fork run_reset_race(); join
        fork run_core_reset_twice(); join
      end
      "ring_reset": fork run_ring_reset(); join
      "ring_chain": fork run_ring_chain(); join
      default: fail({"unknown test ", test});
    endcase
    finish_common();
    conclude();
  end

endmodule
