`timescale 1ns/1ps

package charcoal_mf_tb_pkg;

  localparam int HOT_DEPTH = 8;
  localparam int PORT_CLOSE_EDGE = 4;
  localparam int CORE_RELEASE_EDGE = 4;
  localparam int READY_EARLIEST = 260;
  localparam int READY_LATEST = 301;
  localparam int LATENCY_LIMIT = 12;
  localparam int PEAK_STREAMS = 16;
  localparam int QUIET_LIMIT = 3000;
  localparam int MAX_ERRORS = 20;
  localparam int SLOTS = 4096;
  localparam int GOLDEN_WORDS = 4096;

  typedef enum int {RULE_BEAT, RULE_VALUE, RULE_IN_STALLS, RULE_OUT_STALLS, RULE_UPTIME} rule_t;

  typedef struct {
    logic [127:0] data;
    int           idle;
    bit           measured;
  } source_item_t;

  typedef struct {
    logic [559:0] data;
    bit           reply;
    rule_t        rule;
    longint       low;
    longint       high;
    int           source;
    int           index;
    longint       stamp;
    int           accept_cycle;
    bit           measured;
    int           golden;
  } expected_t;

  typedef struct {
    logic         rst_n;
    logic         in_valid;
    logic         in_ready;
    logic [127:0] in_data;
    logic         out_valid;
    logic         out_ready;
    logic [559:0] out_data;
    logic         out_reply;
  } ports_t;

  class bench;

    string test_name = "";
    int    errors = 0;
    bit    finished = 1'b0;
    int    cycle = 0;
    int    cycle_limit = 200000;
    int    quiet_cycles = 0;

    // verdict

    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      for (int bank = 0; bank < 8; bank++)
        if (bank_seen_stamp[bank][0] >= 0 && bank_seen_stamp[bank][1] == bank_seen_stamp[bank][0]
            && bank_seen_stamp[bank][7] == bank_seen_stamp[bank][0])
          $display("INFO bank %0d, last readout: %0d operations, %0d cache hits, %0d writeback hits, %0d SRAM reads, %0d victim writes, %0d writeback writes, %0d held cycles, %0d flushes",
                   bank, bank_seen[bank][0], bank_seen[bank][1], bank_seen[bank][2], bank_seen[bank][3], bank_seen[bank][4],
                   bank_seen[bank][5], bank_seen[bank][6], bank_seen[bank][7]);
      $display("INFO %s: %0d cycles, %0d beats accepted, %0d errors", test_name, cycle, accepted_count, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    function void fail(input string message);
      if (finished)
        return;
      errors++;
      if (errors <= MAX_ERRORS)
        $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= MAX_ERRORS)
        finish_run();
    endfunction

    // random numbers of the bench, unaffected by simulator seeds

    logic [31:0] random_state = 32'h2545F491;

    function logic [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(input int limit);
      return int'(random_word() % limit);
    endfunction

    // hash

    function logic [31:0] hash_value(input logic [31:0] key, input logic [31:0] seed);
      logic [31:0] h0;
      logic [31:0] h1;
      logic [31:0] sum;
      h0 = key ^ seed;
      sum = h0 + 32'h9E3779B9;
      h1 = h0 ^ {sum[18:0], sum[31:19]};
      sum = h1 + 32'h7F4A7C15;
      return h1 ^ {sum[14:0], sum[31:15]};
    endfunction

    function logic [15:0] tag_of(input logic [31:0] key, input logic [31:0] seed);
      logic [31:0] h;
      h = hash_value(key, seed);
      return h[27:12] == 16'h0 ? 16'h1 : h[27:12];
    endfunction

    function int bank_of(input logic [31:0] key, input logic [31:0] seed);
      logic [31:0] h;
      h = hash_value(key, seed);
      return int'(h[2:0]);
    endfunction

    // table index, bank * 512 + bucket
    function int slot_of(input logic [31:0] key, input logic [31:0] seed);
      logic [31:0] h;
      h = hash_value(key, seed);
      return int'(h[2:0]) * 512 + int'(h[11:3]);
    endfunction

    function void check_hash();
      if (hash_value(32'h0, 32'h0) != 32'hB081EEC5 || hash_value(32'h64636261, 32'h0) != 32'h036F5C67
          || hash_value(32'h64636261, 32'h12345678) != 32'h46D730E7 || hash_value(32'hFFFFFFFF, 32'h0) != 32'hC055CC1F)
        fail("bench: the hash misses its check values");
      if (slot_of(32'h0, 32'h0) != 5 * 512 + 472 || tag_of(32'h0, 32'h0) != 16'h081E)
        fail("bench: key 0 does not go to bank 5, bucket 472 with tag 081E");
    endfunction

    // sequential model

    logic [15:0] table_position [SLOTS][4];
    logic [15:0] table_tag [SLOTS][4];
    bit          table_cached [SLOTS];
    bit          table_queued [SLOTS];
    logic [31:0] model_seed = 32'h0;
    bit          model_cache_enable = 1'b1;
    longint      model_data_beats = 0;
    longint      model_config_packets = 0;
    longint      model_operations = 0;
    longint      model_followers = 0;
    longint      model_flushes = 0;
    longint      model_bank_operations [8];
    longint      model_bank_miss_floor [8];
    longint      model_bank_writeback_floor [8];
    longint      model_bank_counter_floor [8][8];
    longint      model_stamp = 0;

    function void reset_model();
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int way = 0; way < 4; way++) begin
          table_position[slot][way] = 16'h0;
          table_tag[slot][way] = 16'h0;
        end
        table_cached[slot] = 1'b0;
        table_queued[slot] = 1'b0;
      end
      for (int bank = 0; bank < 8; bank++) begin
        model_bank_operations[bank] = 0;
        model_bank_miss_floor[bank] = 0;
        model_bank_writeback_floor[bank] = 0;
        for (int index = 0; index < 8; index++)
          model_bank_counter_floor[bank][index] = 0;
      end
      model_seed = 32'h0;
      model_cache_enable = 1'b1;
      model_data_beats = 0;
      model_config_packets = 0;
      model_operations = 0;
      model_followers = 0;
      model_flushes = 0;
      model_stamp++;
    endfunction

    // A bucket that has not been cached since the last flush or reset cannot hit the cache.
    function void model_operation(input int slot);
      int bank;
      bank = slot / 512;
      model_operations++;
      model_bank_operations[bank]++;
      if (!model_cache_enable || !table_cached[slot])
        model_bank_miss_floor[bank]++;
      if (model_cache_enable)
        table_cached[slot] = 1'b1;
      else if (!table_queued[slot]) begin
        table_queued[slot] = 1'b1;
        model_bank_writeback_floor[bank]++;
      end
    endfunction

    function logic [559:0] model_data_beat(input logic [127:0] beat);
      logic [559:0] expected;
      logic [31:0]  keys [8];
      int           slots [8];
      int           banks [8];
      logic [15:0]  tags [8];
      logic [15:0]  base;
      logic [15:0]  position;
      int           previous;
      bit           follower;
      int           count;

      base = beat[103:88];
      expected = '0;
      expected[559:544] = base;
      model_data_beats++;
      model_stamp++;

      for (int lane = 0; lane < 8; lane++) begin
        keys[lane] = beat[8*lane +: 32];
        slots[lane] = slot_of(keys[lane], model_seed);
        banks[lane] = slots[lane] / 512;
        tags[lane] = tag_of(keys[lane], model_seed);
      end

      // groups
      for (int lane = 0; lane < 8; lane++) begin
        previous = -1;
        for (int i = lane - 1; i >= 0; i--)
          if (previous < 0 && keys[i] == keys[lane])
            previous = i;
        follower = previous >= 0;
        for (int i = previous + 1; i < lane; i++)
          if (follower && banks[i] == banks[lane])
            follower = 1'b0;
        if (follower)
          model_followers++;
        else
          model_operation(slots[lane]);
      end

      // probe, then insert
      for (int lane = 0; lane < 8; lane++) begin
        position = base + 16'(lane);
        count = 0;
        for (int way = 0; way < 4; way++)
          if (table_tag[slots[lane]][way] == tags[lane] && table_position[slots[lane]][way] != position) begin
            expected[64*lane + 16*count +: 16] = table_position[slots[lane]][way];
            expected[512 + 4*lane + count] = 1'b1;
            count++;
          end
        for (int way = 3; way > 0; way--) begin
          table_position[slots[lane]][way] = table_position[slots[lane]][way-1];
          table_tag[slots[lane]][way] = table_tag[slots[lane]][way-1];
        end
        table_position[slots[lane]][0] = position;
        table_tag[slots[lane]][0] = tags[lane];
      end
      return expected;
    endfunction

    // zero run at P = 0 after reset
    function void check_model();
      logic [559:0] got;
      logic [559:0] want;
      int           count;
      reset_model();
      got = model_data_beat(128'h0);
      want = '0;
      for (int lane = 1; lane < 8; lane++) begin
        count = 0;
        for (int below = lane - 1; below >= 0 && count < 4; below--) begin
          want[64*lane + 16*count +: 16] = 16'(below);
          want[512 + 4*lane + count] = 1'b1;
          count++;
        end
      end
      if (got !== want || table_position[5*512 + 472][0] != 16'd7 || table_position[5*512 + 472][3] != 16'd4)
        fail("bench: the model gives another result for a zero run");
      reset_model();
    endfunction

    // expected counter values
    function void expect_counter(input int source, input int index, ref expected_t e);
      e.rule = RULE_VALUE;
      e.low = 0;
      e.high = 0;
      if (source == 8) begin
        case (index)
          0: begin e.low = model_data_beats; e.high = e.low; end
          1: begin e.low = model_config_packets; e.high = e.low; end
          2: begin e.low = model_data_beats; e.high = e.low; end
          3: begin e.low = model_operations; e.high = e.low; end
          4: begin e.low = model_followers; e.high = e.low; end
          5: begin e.rule = RULE_IN_STALLS; e.low = in_stall_count; end
          6: begin e.rule = RULE_OUT_STALLS; e.low = out_stall_count; end
          default: begin e.rule = RULE_UPTIME; e.low = longint'(released_edges) - longint'(CORE_RELEASE_EDGE) - 1; end
        endcase
      end else if (source < 8) begin
        case (index)
          0: begin e.low = model_bank_operations[source]; e.high = e.low; end
          5: begin e.low = model_bank_writeback_floor[source]; e.high = model_bank_operations[source]; end
          1: e.high = model_bank_operations[source] - model_bank_miss_floor[source];
          2, 3, 4, 5: e.high = model_bank_operations[source];
          6: begin e.rule = RULE_UPTIME; e.high = 0; end
          default: begin e.low = model_flushes; e.high = e.low; end
        endcase
      end
      if (e.low < 0)
        e.low = 0;
    endfunction

    function void model_config(input logic [127:0] packet, ref expected_t e);
      int   opcode;
      logic enable;

      opcode = int'(packet[106:104]);
      model_config_packets++;
      e.data = '0;
      e.data[559:544] = packet[103:88];
      e.reply = 1'b1;
      e.rule = RULE_VALUE;
      e.low = 0;
      e.high = 0;
      e.source = -1;
      e.index = int'(packet[110:108]);
      case (opcode)
        1: begin
          model_seed = packet[31:0];
          e.low = longint'(model_seed);
          e.high = e.low;
        end
        2: begin
          enable = packet[0];
          if (enable != model_cache_enable) begin
            model_flushes++;
            model_stamp++;
            for (int slot = 0; slot < SLOTS; slot++) begin
              table_cached[slot] = 1'b0;
              table_queued[slot] = 1'b0;
            end
          end
          model_cache_enable = enable;
          e.low = longint'(enable);
          e.high = e.low;
        end
        3: begin
          e.source = int'(packet[115:112]);
          expect_counter(e.source, e.index, e);
        end
        default: ;
      endcase
      e.stamp = model_stamp;
    endfunction

    // source

    source_item_t source_queue [$];
    bit           offer_active = 1'b0;
    int           idle_left = 0;
    int           source_gap_percent = 0;
    int           out_ready_percent = 100;
    bit           out_ready_alternate = 1'b0;
    bit           measure = 1'b0;
    int           accepted_count = 0;
    int           delivered_count = 0;
    int           reply_latency = -1;
    int           golden_next = -1;

    function void send(input logic [127:0] data);
      source_item_t item;
      item.data = data;
      item.idle = 0;
      item.measured = measure;
      source_queue.push_back(item);
    endfunction

    function void send_idle(input int cycles);
      source_item_t item;
      item.data = '0;
      item.idle = cycles;
      item.measured = 1'b0;
      if (cycles > 0)
        source_queue.push_back(item);
    endfunction

    // A beat on offer stays until it is taken.
    function void drop_source();
      source_item_t item;
      if (offer_active)
        item = source_queue[0];
      source_queue.delete();
      idle_left = 0;
      if (offer_active)
        source_queue.push_back(item);
    endfunction

    function bit idle();
      return source_queue.size() == 0 && !offer_active && idle_left == 0 && expected_queue.size() == 0;
    endfunction

    function void drive(output logic in_valid, output logic [127:0] in_data, inout logic out_ready);
      if (!offer_active) begin
        if (idle_left > 0)
          idle_left--;
        else if (source_queue.size() > 0 && checks_on) begin
          if (source_queue[0].idle > 0) begin
            idle_left = source_queue[0].idle - 1;
            void'(source_queue.pop_front());
          end else if (source_gap_percent == 0 || random_below(100) >= source_gap_percent)
            offer_active = 1'b1;
        end
      end
      in_valid = offer_active;
      in_data = offer_active ? source_queue[0].data : {random_word(), random_word(), random_word(), random_word()};
      if (!checks_on)
        out_ready = 1'b0;
      else if (out_ready_alternate)
        out_ready = ~out_ready;
      else
        out_ready = random_below(100) < out_ready_percent;
    endfunction

    // scoreboard

    expected_t    expected_queue [$];
    int           measure_first = -1;
    int           measure_last = -1;
    int           measure_beats = 0;
    int           latency_max = 0;
    int           latency_first = -1;
    longint       bank_seen [8][8];
    longint       bank_seen_stamp [8][8];
    logic [559:0] golden_data [GOLDEN_WORDS];
    logic         golden_reply [GOLDEN_WORDS];
    bit           golden_value_free [GOLDEN_WORDS];

    function new();
      for (int bank = 0; bank < 8; bank++)
        for (int index = 0; index < 8; index++) begin
          bank_seen[bank][index] = 0;
          bank_seen_stamp[bank][index] = -1;
        end
      for (int slot = 0; slot < SLOTS; slot++)
        slot_used[slot] = 1'b0;
      for (int k = 0; k < GOLDEN_WORDS; k++) begin
        golden_data[k] = '0;
        golden_reply[k] = 1'b0;
        golden_value_free[k] = 1'b0;
      end
      reset_model();
    endfunction

    function void accept_item(input logic [127:0] data);
      expected_t e;
      if (!offer_active || source_queue.size() == 0) begin
        fail("bench: a transfer was taken with nothing offered");
        return;
      end
      if (source_queue[0].data !== data)
        fail("bench: in_data changed under in_valid");
      e.measured = source_queue[0].measured;
      void'(source_queue.pop_front());
      offer_active = 1'b0;
      accepted_count++;
      e.golden = golden_next;
      if (golden_next >= 0)
        golden_next++;
      e.accept_cycle = cycle;
      e.source = -1;
      e.index = 0;
      e.stamp = 0;
      if (data[127])
        model_config(data, e);
      else begin
        e.data = model_data_beat(data);
        e.reply = 1'b0;
        e.rule = RULE_BEAT;
        e.low = 0;
        e.high = 0;
      end
      expected_queue.push_back(e);
      if (e.measured) begin
        if (measure_first < 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_beats++;
      end
    endfunction

    function string lane_text(input logic [559:0] data, input int lane);
      string text;
      text = "";
      for (int c = 0; c < 4; c++)
        if (data[512 + 4*lane + c])
          text = {text, $sformatf(" %h", data[64*lane + 16*c +: 16])};
        else if (data[64*lane + 16*c +: 16] != 16'h0)
          text = {text, $sformatf(" (%h)", data[64*lane + 16*c +: 16])};
      return text == "" ? " none" : text;
    endfunction

    function void report_beat_mismatch(input logic [559:0] got, input logic [559:0] want, input int number);
      fail($sformatf("data beat %0d (P %h) differs from the model", number, want[559:544]));
      if (got[559:544] !== want[559:544])
        $display("      P: got %h, expected %h", got[559:544], want[559:544]);
      for (int lane = 0; lane < 8; lane++)
        if (got[64*lane +: 64] !== want[64*lane +: 64] || got[512 + 4*lane +: 4] !== want[512 + 4*lane +: 4])
          $display("      lane %0d (position %h): got%s, expected%s", lane, want[559:544] + 16'(lane),
                   lane_text(got, lane), lane_text(want, lane));
    endfunction

    function void check_bank_relations(input int bank, input longint stamp);
      bit have [8];
      for (int i = 0; i < 8; i++)
        have[i] = bank_seen_stamp[bank][i] == stamp;
      if (have[0] && have[1] && have[2] && have[3]
          && bank_seen[bank][1] + bank_seen[bank][2] + bank_seen[bank][3] != bank_seen[bank][0])
        fail($sformatf("bank %0d: cache hits %0d + writeback hits %0d + SRAM reads %0d is not the %0d operations", bank,
                       bank_seen[bank][1], bank_seen[bank][2], bank_seen[bank][3], bank_seen[bank][0]));
      if (have[2] && have[3] && have[4] && bank_seen[bank][4] > bank_seen[bank][2] + bank_seen[bank][3])
        fail($sformatf("bank %0d: %0d victim writes for %0d writeback hits and %0d SRAM reads", bank, bank_seen[bank][4],
                       bank_seen[bank][2], bank_seen[bank][3]));
    endfunction

    function void check_reply(input logic [559:0] got, input expected_t e);
      longint value;
      longint high;
      value = longint'(got[31:0]);
      high = e.high;
      case (e.rule)
        RULE_IN_STALLS: high = in_stall_count + 1;
        RULE_OUT_STALLS: high = out_stall_count + 1;
        RULE_UPTIME: high = longint'(released_edges) - longint'(CORE_RELEASE_EDGE) + e.high;
        default: ;
      endcase
      if (got[559:544] !== e.data[559:544] || got[543:32] !== '0)
        fail($sformatf("reply to the packet with P %h: P field %h, bits 543:32 %s", e.data[559:544], got[559:544],
                       got[543:32] === '0 ? "zero" : "not zero"));
      if (value < e.low || value > high) begin
        if (e.source >= 0)
          fail($sformatf("reply to a read of source %0d counter %0d: %0d, expected %0d to %0d", e.source, e.index,
                         value, e.low, high));
        else
          fail($sformatf("reply value %0d, expected %0d (P %h)", value, e.low, e.data[559:544]));
      end
      // counters never fall between resets, and no run comes near a wrap
      if (e.source >= 0 && e.source < 8) begin
        if (value < model_bank_counter_floor[e.source][e.index])
          fail($sformatf("bank %0d counter %0d fell from %0d to %0d", e.source, e.index,
                         model_bank_counter_floor[e.source][e.index], value));
        model_bank_counter_floor[e.source][e.index] = value;
        bank_seen[e.source][e.index] = value;
        bank_seen_stamp[e.source][e.index] = e.stamp;
        check_bank_relations(e.source, e.stamp);
      end
    endfunction

    function void check_golden(input logic [559:0] got, input logic reply, input int number);
      logic [559:0] want;
      want = golden_data[number];
      if (golden_value_free[number])
        want[31:0] = got[31:0];
      if (reply !== golden_reply[number] || got !== want)
        fail($sformatf("golden beat %0d: got reply %0d %h, golden %0d %h", number, reply, got, golden_reply[number],
                       golden_data[number]));
    endfunction

    function void check_output(input logic [559:0] got, input logic reply);
      expected_t e;
      if (expected_queue.size() == 0) begin
        fail($sformatf("an output beat (P %h, reply %b) with nothing outstanding", got[559:544], reply));
        return;
      end
      e = expected_queue.pop_front();
      delivered_count++;
      if (reply !== e.reply) begin
        fail($sformatf("output beat %0d: out_reply %b, expected %0d (P %h)", delivered_count, reply, e.reply,
                       e.data[559:544]));
        return;
      end
      if (!e.reply) begin
        if (got !== e.data)
          report_beat_mismatch(got, e.data, delivered_count);
        if (e.measured) begin
          if (latency_first < 0)
            latency_first = cycle - e.accept_cycle;
          if (cycle - e.accept_cycle > latency_max)
            latency_max = cycle - e.accept_cycle;
        end
      end else begin
        reply_latency = cycle - e.accept_cycle;
        check_reply(got, e);
      end
      if (e.golden >= 0)
        check_golden(got, reply, e.golden);
    endfunction

    // port monitor

    bit     checks_on = 1'b0;
    int     reset_low_edges = 0;
    int     released_edges = 0;
    longint in_stall_count = 0;
    longint out_stall_count = 0;
    bit     ready_since_release = 1'b0;
    int     ready_rise_cycle = -1;
    int     first_accept_cycle = -1;
    bit     hold_previous = 1'b0;
    ports_t held;
    bit     settled_known = 1'b0;
    ports_t settled;

    function void monitor_reset(input ports_t p);
      if (!p.rst_n) begin
        reset_low_edges++;
        if (reset_low_edges >= PORT_CLOSE_EDGE) begin
          if (p.in_ready !== 1'b0)
            fail($sformatf("in_ready is %b at edge %0d with rst_n low", p.in_ready, reset_low_edges));
          if (p.out_valid !== 1'b0)
            fail($sformatf("out_valid is %b at edge %0d with rst_n low", p.out_valid, reset_low_edges));
        end
        // top registers are cleared at the fifth edge, so out_reply is sampled low from the sixth
        if (reset_low_edges > PORT_CLOSE_EDGE + 1 && p.out_reply !== 1'b0)
          fail($sformatf("out_reply is %b at edge %0d with rst_n low", p.out_reply, reset_low_edges));
        // beats in flight are lost once the ports have closed
        if (reset_low_edges == PORT_CLOSE_EDGE) begin
          reset_model();
          first_accept_cycle = -1;
          expected_queue.delete();
          checks_on = 1'b1;
          ready_since_release = 1'b0;
        end
      end else begin
        if (reset_low_edges > 0) begin
          released_edges = 0;
          in_stall_count = 0;
          out_stall_count = 0;
          reset_low_edges = 0;
        end
        released_edges++;
        if (checks_on && !ready_since_release) begin
          if (p.in_ready === 1'b1) begin
            if (released_edges < READY_EARLIEST)
              fail($sformatf("in_ready is high %0d edges after rst_n rose, before the SRAM clear can end", released_edges));
            ready_since_release = 1'b1;
            ready_rise_cycle = cycle;
          end else if (released_edges == READY_LATEST + 1)
            fail($sformatf("in_ready still low %0d edges after rst_n rose", released_edges));
          if (p.out_valid === 1'b1)
            fail("out_valid high before in_ready rose after reset");
        end
      end
    endfunction

    function void monitor_ports(input ports_t p);
      if ($isunknown(p.in_ready) || $isunknown(p.out_valid) || $isunknown(p.out_reply))
        fail($sformatf("unknown port value: in_ready %b, out_valid %b, out_reply %b", p.in_ready, p.out_valid,
                       p.out_reply));

      // outputs change only at edges
      if (settled_known && (p.in_ready !== settled.in_ready || p.out_valid !== settled.out_valid))
        fail($sformatf("in_ready or out_valid changed between clock edges (%b%b to %b%b)", settled.in_ready,
                       settled.out_valid, p.in_ready, p.out_valid));
      if (settled_known && p.out_valid && (p.out_reply !== settled.out_reply || p.out_data !== settled.out_data))
        fail("out_data or out_reply changed between clock edges");

      // stalled beat holds
      if (hold_previous && reset_low_edges < PORT_CLOSE_EDGE) begin
        if (p.out_valid !== 1'b1)
          fail("out_valid fell while the beat was stalled by out_ready");
        else if (p.out_data !== held.out_data || p.out_reply !== held.out_reply)
          fail("out_data or out_reply changed while the beat was stalled by out_ready");
      end
      hold_previous = p.out_valid === 1'b1 && p.out_ready === 1'b0;
      held = p;

      // cycles of top counters 5 and 6
      if (p.rst_n && released_edges > CORE_RELEASE_EDGE) begin
        if (p.in_valid && p.in_ready !== 1'b1)
          in_stall_count++;
        if (p.out_valid === 1'b1 && !p.out_ready)
          out_stall_count++;
      end
    endfunction

    function void clock_edge(input ports_t p);
      bit transfer;
      if (finished)
        return;
      cycle++;
      transfer = 1'b0;
      monitor_reset(p);
      if (checks_on)
        monitor_ports(p);
      // nothing judged before the first reset
      if (checks_on && p.in_valid && p.in_ready === 1'b1) begin
        if (first_accept_cycle < 0 && ready_since_release)
          first_accept_cycle = cycle;
        accept_item(p.in_data);
        transfer = 1'b1;
      end
      if (checks_on && p.out_valid === 1'b1 && p.out_ready) begin
        check_output(p.out_data, p.out_reply);
        transfer = 1'b1;
      end

      // watchdogs
      if (!transfer && p.rst_n && (source_queue.size() > 0 || expected_queue.size() > 0)
          && (out_ready_percent > 0 || out_ready_alternate))
        quiet_cycles++;
      else
        quiet_cycles = 0;
      if (quiet_cycles == QUIET_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d items to send, %0d beats outstanding", QUIET_LIMIT,
                       source_queue.size(), expected_queue.size()));
        finish_run();
      end
      if (cycle == cycle_limit) begin
        fail($sformatf("watchdog: the run took %0d cycles", cycle_limit));
        finish_run();
      end
    endfunction

    function void settle(input ports_t p);
      settled_known = 1'b1;
      settled = p;
    endfunction

    // stimulus

    logic [15:0] next_position = 16'h0;
    logic [31:0] stimulus_seed = 32'h0;
    int          steer_misses = 0;

    function logic [127:0] data_beat(input logic [87:0] bytes, input logic [15:0] position);
      return {24'h0, position, bytes};
    endfunction

    function logic [127:0] config_packet(input int opcode, input int source, input int index, input logic [31:0] value);
      logic [127:0] packet;
      packet = {random_word(), random_word(), random_word(), random_word()};
      packet[127] = 1'b1;
      packet[106:104] = 3'(opcode);
      if (opcode == 3) begin
        packet[115:112] = 4'(source);
        packet[110:108] = 3'(index);
      end
      if (opcode == 1)
        packet[31:0] = value;
      if (opcode == 2)
        packet[0] = value[0];
      return packet;
    endfunction

    function void send_bytes(input logic [87:0] bytes);
      send(data_beat(bytes, next_position));
      next_position += 16'd8;
    endfunction

    function void send_config(input int opcode, input int source, input int index, input logic [31:0] value);
      send(config_packet(opcode, source, index, value));
      if (opcode == 1)
        stimulus_seed = value;
    endfunction

    function void read_counter(input int source, input int index);
      send_config(3, source, index, 32'h0);
    endfunction

    function void read_source(input int source);
      for (int index = 0; index < 8; index++)
        read_counter(source, index);
    endfunction

    function void read_everything();
      for (int source = 0; source < 16; source++)
        read_source(source);
    endfunction

    function logic [87:0] random_bytes();
      return 88'({random_word(), random_word(), random_word()});
    endfunction

    function logic [31:0] run_key(input logic [7:0] value);
      return {value, value, value, value};
    endfunction

    function logic [87:0] run_bytes(input logic [7:0] value);
      return {11{value}};
    endfunction

    function logic [87:0] periodic_bytes(input int period);
      logic [7:0]  pattern [8];
      logic [87:0] bytes;
      for (int k = 0; k < 8; k++)
        pattern[k] = 8'(random_word());
      for (int k = 0; k < 11; k++)
        bytes[8*k +: 8] = pattern[k % period];
      return bytes;
    endfunction

    function bit keys_distinct(input logic [87:0] bytes);
      for (int lane = 1; lane < 8; lane++)
        for (int i = 0; i < lane; i++)
          if (bytes[8*i +: 32] == bytes[8*lane +: 32])
            return 1'b0;
      return 1'b1;
    endfunction

    // macro of steered lanes, -1 for either
    int steer_macro = -1;

    function bit lane_in_bank(input logic [87:0] bytes, input int lane, input logic [23:0] banks, input logic [7:0] steered);
      int slot;
      if (lane < 0 || lane > 7 || !steered[lane])
        return 1'b1;
      slot = slot_of(bytes[8*lane +: 32], stimulus_seed);
      return slot / 512 == int'(banks[3*lane +: 3]) && (steer_macro < 0 || (slot % 512 >= 256) == (steer_macro == 1));
    endfunction

    // The bank of a key follows from its three low bytes, and its top byte reaches one or two banks at most.
    // Bytes are therefore chosen in order from the first free one, depth first: byte j places lane j-2 and
    // must keep lane j-3 where it is.
    bit steer_found;

    function logic [87:0] steer_search(input logic [87:0] bytes, input int first_byte, input logic [23:0] banks,
                                       input logic [7:0] steered, input bit distinct);
      logic [87:0] trial;
      int          start [11];
      int          tried [11];
      int          j;
      bit          good;
      trial = bytes;
      j = first_byte;
      start[j] = random_below(256);
      tried[j] = 0;
      for (int step = 0; step < 50000; step++) begin
        if (j == 11) begin
          good = 1'b1;
          for (int lane = 0; lane < 8; lane++)
            good = good && lane_in_bank(trial, lane, banks, steered);
          steer_found = good && (!distinct || keys_distinct(trial));
          if (steer_found)
            return trial;
          j = 10;
          tried[j]++;
        end else if (tried[j] == 256) begin
          j--;
          if (j < first_byte)
            break;
          tried[j]++;
        end else begin
          trial[8*j +: 8] = 8'(start[j] + tried[j]);
          if (lane_in_bank(trial, j - 2, banks, steered) && lane_in_bank(trial, j - 3, banks, steered)) begin
            j++;
            if (j < 11) begin
              start[j] = random_below(256);
              tried[j] = 0;
            end
          end else
            tried[j]++;
        end
      end
      steer_found = 1'b0;
      return trial;
    endfunction

    function logic [87:0] steer(input logic [87:0] bytes, input int first_byte, input logic [23:0] banks,
                                input logic [7:0] steered, input bit distinct);
      logic [87:0] trial;
      trial = steer_search(bytes, first_byte, banks, steered, distinct);
      if (!steer_found)
        steer_misses++;
      return trial;
    endfunction

    // retry with new low bytes
    function logic [87:0] steer_free(input logic [23:0] banks, input bit distinct);
      logic [87:0] trial;
      for (int attempt = 0; attempt < 20; attempt++) begin
        trial = steer_search(random_bytes(), 2, banks, 8'hFF, distinct);
        if (steer_found)
          return trial;
      end
      steer_misses++;
      return trial;
    endfunction

    function logic [23:0] random_permutation();
      logic [23:0] order;
      int          pick;
      logic [2:0]  swap;
      for (int k = 0; k < 8; k++)
        order[3*k +: 3] = 3'(k);
      for (int k = 7; k > 0; k--) begin
        pick = random_below(k + 1);
        swap = order[3*k +: 3];
        order[3*k +: 3] = order[3*pick +: 3];
        order[3*pick +: 3] = swap;
      end
      return order;
    endfunction

    function logic [87:0] conflict_free_bytes();
      return steer_free(random_permutation(), 1'b1);
    endfunction

    // key in lane 0, other lanes in other banks
    function logic [87:0] lead_key_bytes(input logic [31:0] key);
      logic [87:0] bytes;
      logic [23:0] order;
      logic [23:0] banks;
      int          lane;
      int          bank;
      int          next_bank;
      bank = bank_of(key, stimulus_seed);
      bytes = random_bytes();
      bytes[31:0] = key;
      next_bank = bank_of(bytes[39:8], stimulus_seed);
      for (int n = 0; n < 64 && next_bank == bank; n++) begin
        bytes[39:32] = 8'(random_word());
        next_bank = bank_of(bytes[39:8], stimulus_seed);
      end
      order = random_permutation();
      banks = '0;
      banks[2:0] = 3'(bank);
      banks[5:3] = 3'(next_bank);
      lane = 2;
      for (int k = 0; k < 8; k++)
        if (int'(order[3*k +: 3]) != bank && int'(order[3*k +: 3]) != next_bank) begin
          banks[3*lane +: 3] = order[3*k +: 3];
          lane++;
        end
      return steer(bytes, 4, banks, 8'hFF, 1'b1);
    endfunction

    // lanes in a few banks
    function logic [87:0] crowded_bytes(input int bank_count, input bit distinct);
      logic [23:0] order;
      logic [23:0] banks;
      order = random_permutation();
      for (int lane = 0; lane < 8; lane++)
        banks[3*lane +: 3] = order[3*random_below(bank_count) +: 3];
      return steer_free(banks, distinct);
    endfunction

    // cyclic pattern keys, macro 0 low, 1 high, 2 alternating
    logic [31:0] pattern_keys [32];

    function void find_pattern_keys(input int bank, input int count, input int macro);
      logic [31:0] key;
      int          slot;
      bit          used;
      int          found;
      found = 0;
      while (found < count) begin
        key = random_word();
        slot = slot_of(key, stimulus_seed);
        used = slot / 512 != bank;
        if (macro == 0 && slot % 512 >= 256)
          used = 1'b1;
        if (macro == 1 && slot % 512 < 256)
          used = 1'b1;
        if (macro == 2 && (slot % 512 >= 256) != (found % 2 == 1))
          used = 1'b1;
        for (int k = 0; k < found; k++)
          if (slot_of(pattern_keys[k], stimulus_seed) == slot)
            used = 1'b1;
        if (bank_of({8'h00, key[31:8]}, stimulus_seed) == bank && bank_of({8'hFF, key[31:8]}, stimulus_seed) == bank)
          used = 1'b1;
        if (!used) begin
          pattern_keys[found] = key;
          found++;
        end
      end
    endfunction

    // keys in unused buckets
    bit slot_used [SLOTS];

    function logic [31:0] fresh_key(input int bank, input int macro);
      logic [31:0] key;
      int          slot;
      forever begin
        key = random_word();
        slot = slot_of(key, stimulus_seed);
        if (slot / 512 == bank && (slot % 512 >= 256) == (macro == 1) && !slot_used[slot]
            && !(bank_of({8'h00, key[31:8]}, stimulus_seed) == bank && bank_of({8'hFF, key[31:8]}, stimulus_seed) == bank)) begin
          slot_used[slot] = 1'b1;
          return key;
        end
      end
    endfunction

    // one operation in the key's bank
    function void send_key(input logic [31:0] key);
      send_bytes(lead_key_bytes(key));
    endfunction

    function void send_pattern(input int count, input int rounds, input bit two_per_beat);
      logic [87:0] bytes;
      for (int round = 0; round < rounds; round++)
        for (int k = 0; k < count; k++) begin
          if (two_per_beat) begin
            bytes = {24'(random_word()), pattern_keys[(k + count / 2) % count], pattern_keys[k]};
            send_bytes(steer(bytes, 8, random_permutation(), 8'hC0, 1'b0));
          end else
            send_bytes(lead_key_bytes(pattern_keys[k]));
        end
    endfunction

    // byte whose run key lands in the bank
    function logic [7:0] run_value(input int bank, input int macro, input int avoid_slot);
      int slot;
      int start;
      start = random_below(256);
      for (int n = 0; n < 256; n++) begin
        slot = slot_of(run_key(8'(start + n)), stimulus_seed);
        if (slot / 512 == bank && slot != avoid_slot && (macro == 2 || (slot % 512 >= 256) == (macro == 1)))
          return 8'(start + n);
      end
      steer_misses++;
      return 8'(start);
    endfunction

    // another key of the same bucket
    function logic [31:0] bucket_mate(input logic [31:0] key);
      logic [31:0] mate;
      int          slot;
      slot = slot_of(key, stimulus_seed);
      forever begin
        mate = random_word();
        if (mate != key && slot_of(mate, stimulus_seed) == slot)
          return mate;
      end
    endfunction

    // mixed traffic
    logic [87:0] history [32];
    int          history_count = 0;

    function void send_mixed(input int count, input int config_percent);
      int          kind;
      logic [87:0] bytes;
      for (int n = 0; n < count; n++) begin
        if (random_below(100) < config_percent) begin
          kind = random_below(100);
          if (kind < 40)
            read_counter(random_below(16), random_below(8));
          else if (kind < 55)
            send_config(1, 0, 0, random_below(3) == 0 ? random_word() : 32'h0);
          else if (kind < 80)
            send_config(2, 0, 0, 32'(random_below(2)));
          else
            send_config(random_below(2) == 0 ? 0 : 4 + random_below(4), random_below(16), random_below(8), random_word());
          continue;
        end
        kind = random_below(100);
        if (kind < 25 || history_count == 0)
          bytes = random_bytes();
        else if (kind < 50)
          bytes = history[random_below(history_count < 32 ? history_count : 32)];
        else if (kind < 58)
          bytes = run_bytes(8'(random_below(4) * 85));
        else if (kind < 68)
          bytes = periodic_bytes(2 + random_below(6));
        else if (kind < 80)
          bytes = conflict_free_bytes();
        else if (kind < 90)
          bytes = crowded_bytes(1 + random_below(3), random_below(2) == 0);
        else begin
          bytes = history[random_below(history_count < 32 ? history_count : 32)];
          bytes[8*random_below(11) +: 8] = 8'(random_word());
        end
        history[history_count % 32] = bytes;
        history_count++;
        send_bytes(bytes);
      end
    endfunction

    // repeated phrase
    logic [87:0] phrase [8];

    function void make_phrase();
      for (int k = 0; k < 8; k++)
        phrase[k] = k % 3 == 2 ? crowded_bytes(2, 1'b0) : random_bytes();
    endfunction

    function void send_phrase(input int count);
      for (int k = 0; k < count; k++)
        send_bytes(phrase[k % 8]);
    endfunction

    // throughput workload
    logic [7:0]  workload_stream [$];
    logic [31:0] workload_state;

    function logic [31:0] workload_next();
      workload_state ^= workload_state << 13;
      workload_state ^= workload_state >> 17;
      workload_state ^= workload_state << 5;
      return workload_state;
    endfunction

    function int workload_draw(input int low, input int high);
      return low + int'(workload_next() % (high - low + 1));
    endfunction

    function void build_workload(input int length);
      int         choice;
      int         low;
      int         high;
      int         distance;
      int         count;
      logic [7:0] value;
      longint     sum;

      workload_state = 32'h1;
      workload_stream.delete();
      while (workload_stream.size() < length) begin
        choice = int'(workload_next() % 100);
        if (choice >= 90) begin
          value = 8'(workload_next() % 256);
          count = workload_draw(8, 64);
          repeat (count) workload_stream.push_back(value);
          continue;
        end
        low = choice < 65 ? 1 : 65;
        high = choice < 65 ? 64 : 4096;
        if (high > workload_stream.size())
          high = workload_stream.size();
        if (choice < 35 || high < low) begin
          count = workload_draw(1, 16);
          repeat (count) workload_stream.push_back(8'(workload_next() % 256));
          continue;
        end
        distance = workload_draw(low, high);
        count = choice < 65 ? workload_draw(4, 32) : workload_draw(8, 64);
        repeat (count) workload_stream.push_back(workload_stream[workload_stream.size() - distance]);
      end

      // check values
      sum = 0;
      for (int k = 0; k < 8003 && k < workload_stream.size(); k++)
        sum += longint'(workload_stream[k]);
      if (length >= 8003 && sum != 984576)
        fail($sformatf("bench: the workload stream sums to %0d, not 984576", sum));
      if ({workload_stream[0], workload_stream[1], workload_stream[2], workload_stream[9], workload_stream[10]} != 40'hC54F1A0808)
        fail("bench: the workload stream starts with other bytes");
    endfunction

    function logic [87:0] stream_bytes(input int first);
      logic [87:0] bytes;
      for (int k = 0; k < 11; k++)
        bytes[8*k +: 8] = workload_stream[first + k];
      return bytes;
    endfunction

  endclass

endpackage

module charcoal_mf_tb;

  import charcoal_mf_tb_pkg::*;

  // clocks

  real  period_ns = 1.2195;
  logic clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // scan clock, deselected
  always #5.0 scan_clk = ~scan_clk;

  // design under test

  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_ready = 1'b0;
  wire          in_ready;
  wire          out_valid;
  wire  [559:0] out_data;
  wire          out_reply;
  wire  [19:0]  scan_out;

  charcoal_mf dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_reply(out_reply),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  bench b = new;

  // sample at the edge, drive a quarter period later

  function automatic ports_t ports();
    ports_t p;
    p.rst_n = rst_n;
    p.in_valid = in_valid;
    p.in_ready = in_ready;
    p.in_data = in_data;
    p.out_valid = out_valid;
    p.out_ready = out_ready;
    p.out_data = out_data;
    p.out_reply = out_reply;
    return p;
  endfunction

  always @(posedge clk) begin
    if (!b.finished) begin
      b.clock_edge(ports());
      #(period_ns / 4.0);
      b.settle(ports());
      b.drive(in_valid, in_data, out_ready);
    end
  end

  // sequencing

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    do
      @(posedge clk);
    while (!b.idle());
    wait_cycles(2);
  endtask

  task automatic wait_ready();
    while (!b.ready_since_release)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_accepted(input int count);
    while (b.accepted_count < count)
      @(posedge clk);
  endtask

  task automatic fall_reset(input real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic rise_reset(input int low_edges);
    wait_cycles(low_edges);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reset(input int low_edges, input real phase);
    fall_reset(phase);
    rise_reset(low_edges);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    wait_cycles(8);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask


  // peak rate and latency, on independent streams of random buckets

  task automatic test_peak();
    real rate;
    real lowest_rate;
    int  largest_latency;
    int  missed;
    int  seed;
    if ($value$plusargs("seed=%d", seed))
      b.random_state = 32'h2545F491 ^ 32'(seed * 7919);
    lowest_rate = 8.0;
    largest_latency = 0;
    missed = 0;
    for (int stream = 0; stream < PEAK_STREAMS; stream++) begin
      if (stream == 0)
        power_up();
      else
        pulse_reset(8, 0.5);
      b.measure_first = -1;
      b.measure_last = -1;
      b.measure_beats = 0;
      b.latency_first = -1;
      b.latency_max = 0;
      b.measure = 1'b1;
      for (int n = 0; n < 1000; n++)
        b.send_bytes(b.conflict_free_bytes());
      b.measure = 1'b0;
      wait_idle();
      rate = 8.0 * b.measure_beats / (b.measure_last - b.measure_first + 1);
      $display("INFO peak stream %0d: %0d beats in %0d cycles, latency of the first beat %0d, largest %0d", stream,
               b.measure_beats, b.measure_last - b.measure_first + 1, b.latency_first, b.latency_max);
      if (b.measure_beats != 1000)
        b.fail($sformatf("peak stream %0d: %0d of 1000 beats measured", stream, b.measure_beats));
      if (rate < 8.0 || b.latency_max > LATENCY_LIMIT)
        missed++;
      if (rate < lowest_rate)
        lowest_rate = rate;
      if (b.latency_max > largest_latency)
        largest_latency = b.latency_max;
    end
    $display("INFO peak: %0d of %0d streams below 8 positions per cycle or above %0d cycles", missed, PEAK_STREAMS,
             LATENCY_LIMIT);
    $display("FIGURE peak_positions_per_cycle %0.3f", lowest_rate);
    $display("FIGURE latency_cycles %0d", largest_latency);
    if (lowest_rate < 8.0)
      b.fail($sformatf("peak: %0.3f positions per cycle, below 8", lowest_rate));
    if (largest_latency > LATENCY_LIMIT)
      b.fail($sformatf("peak: latency of %0d cycles, above %0d", largest_latency, LATENCY_LIMIT));
  endtask

  // throughput workload

  task automatic test_workload();
    real rate;
    b.build_workload(8003);
    power_up();
    b.measure = 1'b1;
    for (int k = 0; k < 1000; k++)
      b.send(b.data_beat(b.stream_bytes(8*k), 16'(8*k)));
    b.measure = 1'b0;
    wait_idle();
    rate = 8.0 * b.measure_beats / (b.measure_last - b.measure_first + 1);
    $display("INFO workload: %0d beats in %0d cycles", b.measure_beats, b.measure_last - b.measure_first + 1);
    $display("FIGURE workload_positions_per_cycle %0.3f", rate);
    if (rate < 4.0)
      b.fail($sformatf("workload: %0.3f positions per cycle, below 4", rate));
  endtask

  // conflicts and coalescing

  task automatic test_conflicts();
    logic [87:0] bytes;
    logic [31:0] key;
    logic [31:0] mates [3];
    logic [23:0] banks;
    int          bank;
    bit          clear;

    power_up();

    // Lanes 1 and 6 share a key, and lane 3 has another key with the same bank, bucket and tag.
    b.next_position = 16'd1000;
    bytes = {8'(b.random_word()), 32'h64E8B9E3, 8'hF2, 32'h64E8B9E3, 8'(b.random_word())};
    if (b.slot_of(bytes[39:8], 0) != b.slot_of(bytes[55:24], 0) || b.tag_of(bytes[39:8], 0) != b.tag_of(bytes[55:24], 0))
      b.fail("bench: the keys of lanes 1 and 3 of the split case do not collide");
    b.send_bytes(bytes);
    b.send_bytes(bytes);
    wait_idle();

    // lanes 1 and 6 grouped
    for (int n = 0; n < 20; n++) begin
      clear = 1'b0;
      while (!clear) begin
        bytes = b.random_bytes();
        bytes[79:48] = bytes[39:8];
        bank = b.bank_of(bytes[39:8], 0);
        clear = 1'b1;
        for (int lane = 2; lane < 6; lane++)
          clear = clear && b.bank_of(bytes[8*lane +: 32], 0) != bank;
      end
      repeat (1 + b.random_below(3)) b.send_bytes(bytes);
    end

    // lanes 0, 3 and 6 in bank 2
    for (int n = 0; n < 100; n++) begin
      banks = b.random_permutation();
      for (int lane = 0; lane < 8; lane++)
        if (banks[3*lane +: 3] == 3'd2)
          banks[3*lane +: 3] = banks[0 +: 3];
      banks[0 +: 3] = 3'd2;
      banks[9 +: 3] = 3'd2;
      banks[18 +: 3] = 3'd2;
      b.send_bytes(b.steer_free(banks, 1'b1));
      if (n % 4 == 3)
        b.send_bytes(b.conflict_free_bytes());
    end

    // two beats in one bank
    for (int n = 0; n < 8; n++) begin
      banks = {8{3'(n)}};
      repeat (2) b.send_bytes(b.steer_free(banks, 1'b1));
    end

    // crowded beats
    for (int n = 0; n < 200; n++)
      b.send_bytes(b.crowded_bytes(1 + b.random_below(3), n % 2 == 0));

    // runs and periodic data
    for (int period = 1; period < 8; period++)
      for (int n = 0; n < 6; n++) begin
        bytes = b.periodic_bytes(period);
        b.send_bytes(bytes);
        b.send_bytes(bytes);
      end

    // all lanes in one bucket
    bytes = {8'hD6, {5{8'h13, 8'hD6}}};
    if (b.slot_of(bytes[31:0], 0) != b.slot_of(bytes[39:8], 0))
      b.fail("bench: the alternating keys do not share a bucket");
    repeat (6) b.send_bytes(bytes);
    wait_idle();

    // A computed tag of 0 becomes 1, so the key aliases with a key of tag 1.
    if ((b.hash_value(32'h0019BC9E, 0) & 32'h0FFFF000) != 0 || b.tag_of(32'h0002A620, 0) != 16'h1
        || b.slot_of(32'h0019BC9E, 0) != b.slot_of(32'h0002A620, 0))
      b.fail("bench: the tag-zero keys do not share a bucket");
    for (int n = 0; n < 8; n++)
      b.send_bytes({24'(b.random_word()), n % 3 == 0 ? 32'h0002A620 : b.random_word(), n % 2 == 0 ? 32'h0019BC9E : 32'h0002A620});

    // one bucket, different tags
    key = b.random_word();
    mates[0] = b.bucket_mate(key);
    mates[1] = b.bucket_mate(key);
    mates[2] = key;
    for (int n = 0; n < 40; n++)
      b.send_bytes({24'(b.random_word()), mates[(n + 1) % 3], mates[n % 3]});
    for (int n = 0; n < 20; n++)
      b.send_bytes({24'(b.random_word()), mates[b.random_below(3)], mates[b.random_below(3)]});

    // mixed traffic
    b.send_mixed(300, 0);
    wait_idle();
    b.out_ready_percent = 60;
    b.send_mixed(200, 0);
    wait_idle();
    b.out_ready_percent = 100;
    b.read_source(8);
    b.read_source(b.bank_of(key, 0));
    b.read_source(3);
    wait_idle();
  endtask

  // hot cache

  task automatic empty_cache();
    b.send_config(2, 0, 0, 32'h0);
    b.send_config(2, 0, 0, 32'h1);
  endtask

  // Z finds no victim in the other macro but the entry that Y is writing, so X is spilled and then probed.
  task automatic spill_cases(input int bank);
    logic [31:0] x;
    logic [31:0] z;
    for (int gap = 0; gap < 4; gap++) begin
      empty_cache();
      x = b.fresh_key(bank, 0);
      b.send_key(x);
      repeat (HOT_DEPTH - 2) b.send_key(b.fresh_key(bank, 0));
      b.send_key(b.fresh_key(bank, 1));
      z = b.fresh_key(bank, 0);
      b.send_key(z);
      b.send_idle(gap);
      b.send_key(x);
      b.send_key(z);
      wait_idle();
    end
  endtask

  // Each case starts from an empty cache, and its operations reach the bank back to back.
  task automatic cache_counterexamples(input int bank);
    logic [31:0] x;
    logic [31:0] y;
    logic [7:0]  run;

    // Y evicts X, X follows
    x = b.fresh_key(bank, 0);
    b.send_key(x);
    repeat (HOT_DEPTH - 1) b.send_key(b.fresh_key(bank, 0));
    b.send_key(b.fresh_key(bank, 1));
    b.send_key(x);
    wait_idle();

    spill_cases(bank);

    // two misses in one macro, then the first again
    empty_cache();
    x = b.fresh_key(bank, 0);
    y = b.fresh_key(bank, 0);
    b.send_key(x);
    b.send_key(y);
    b.send_key(x);
    b.send_key(y);

    // the same with a full cache
    empty_cache();
    repeat (HOT_DEPTH / 2) b.send_key(b.fresh_key(bank, 1));
    repeat (HOT_DEPTH - HOT_DEPTH / 2) b.send_key(b.fresh_key(bank, 0));
    x = b.fresh_key(bank, 0);
    y = b.fresh_key(bank, 0);
    b.send_key(x);
    b.send_key(y);
    b.send_key(x);
    b.send_key(y);
    wait_idle();

    // cache off, two runs back to back
    run = b.run_value(bank, 2, -1);
    repeat (3) b.send_bytes(b.run_bytes(run));
    b.send_config(2, 0, 0, 32'h0);
    repeat (2) b.send_bytes(b.run_bytes(run));
    wait_idle();

    b.send_config(2, 0, 0, 32'h1);
    wait_idle();
    b.read_source(bank);
    wait_idle();
  endtask

  // With the cache full, every miss here finds an older entry in the other macro, so its victim is written
  // beside its own read and nothing goes through the writeback queue.
  task automatic paired_victims(input int bank);
    longint earlier [6];
    longint change;
    longint wanted;

    empty_cache();
    for (int index = 0; index < 6; index++)
      b.read_counter(bank, index);
    wait_idle();
    for (int index = 0; index < 6; index++)
      earlier[index] = b.bank_seen[bank][index];

    repeat (HOT_DEPTH) b.send_key(b.fresh_key(bank, 1));
    repeat (HOT_DEPTH / 2) b.send_key(b.fresh_key(bank, 0));
    repeat (HOT_DEPTH / 2) b.send_key(b.fresh_key(bank, 1));
    for (int index = 0; index < 6; index++)
      b.read_counter(bank, index);
    wait_idle();

    for (int index = 0; index < 6; index++) begin
      change = b.bank_seen[bank][index] - earlier[index];
      case (index)
        0, 3: wanted = 2 * HOT_DEPTH;
        4: wanted = HOT_DEPTH;
        default: wanted = 0;
      endcase
      if (change != wanted)
        b.fail($sformatf("bank %0d counter %0d rose by %0d over %0d misses, expected %0d", bank, index, change,
                         2 * HOT_DEPTH, wanted));
    end
  endtask

  task automatic test_cache();
    int         bank;
    logic [7:0] first;
    logic [7:0] second;

    power_up();
    bank = b.random_below(8);
    cache_counterexamples(bank);

    // cyclic patterns
    for (int macro = 2; macro >= 0; macro--) begin
      b.find_pattern_keys(bank, HOT_DEPTH + 1, macro);
      b.send_pattern(HOT_DEPTH + 1, 16, 1'b0);
    end
    for (int count = 9; count <= 15; count += 2) begin
      b.find_pattern_keys(bank, count, 2);
      b.send_pattern(count, 10, 1'b0);
    end
    b.find_pattern_keys(bank, HOT_DEPTH + 1, 2);
    b.send_pattern(HOT_DEPTH + 1, 10, 1'b1);
    wait_idle();
    b.read_source(bank);
    b.read_source(8);

    // byte runs, cache disabled
    b.send_config(2, 0, 0, 32'h0);
    first = b.run_value(bank, 2, -1);
    repeat (40) b.send_bytes(b.run_bytes(first));
    first = b.run_value(bank, 0, -1);
    second = b.run_value(bank, 0, b.slot_of(b.run_key(first), b.stimulus_seed));
    for (int n = 0; n < 40; n++)
      b.send_bytes(b.run_bytes(n % 2 == 0 ? first : second));
    second = b.run_value(bank, 1, -1);
    for (int n = 0; n < 40; n++)
      b.send_bytes(b.run_bytes(n % 3 == 0 ? first : second));
    b.send_pattern(HOT_DEPTH + 1, 8, 1'b0);
    b.send_pattern(HOT_DEPTH + 1, 4, 1'b1);
    wait_idle();
    b.read_source(bank);

    // enabled again
    b.send_config(2, 0, 0, 32'h1);
    b.send_pattern(HOT_DEPTH + 1, 6, 1'b0);
    repeat (20) b.send_bytes(b.run_bytes(first));
    wait_idle();
    b.read_source(bank);
    b.read_source(8);
    wait_idle();

    // victims beside the miss read
    for (bank = 0; bank < 8; bank++)
      paired_victims(bank);
  endtask

  // configuration packets

  task automatic test_config();
    logic        enable;
    int          opcode;
    int          bank;
    logic [31:0] x;
    int          latency [HOT_DEPTH + 1];

    power_up();

    // One more cached bucket in every bank lengthens the flush by one cycle, so the reply to the change
    // may come at most one cycle later.
    for (int count = 0; count <= HOT_DEPTH; count++) begin
      repeat (count) b.send_bytes(b.conflict_free_bytes());
      wait_idle();
      b.send_config(2, 0, 0, 32'h0);
      wait_idle();
      latency[count] = b.reply_latency;
      b.send_config(2, 0, 0, 32'h1);
      if (count > 0 && (latency[count] < latency[count-1] || latency[count] > latency[count-1] + 1))
        b.fail($sformatf("the reply to a flush of %0d buckets came %0d cycles after its packet, %0d for %0d buckets",
                         count, latency[count], latency[count-1], count - 1));
    end
    $display("INFO config: flushes of 0 and %0d cached buckets answered %0d and %0d cycles after their packets",
             HOT_DEPTH, latency[0], latency[HOT_DEPTH]);
    if (latency[HOT_DEPTH] == latency[0])
      b.fail("a flush of a full cache took no longer than one of an empty cache");

    // enable change with a request on a cached bucket right behind
    bank = b.random_below(8);
    x = b.fresh_key(bank, 1);
    repeat (3) b.send_key(x);
    b.send_config(2, 0, 0, 32'h0);
    repeat (3) b.send_key(x);
    b.send_config(2, 0, 0, 32'h1);
    repeat (3) b.send_key(x);
    b.read_source(bank);
    wait_idle();

    // same-value write
    b.send_config(2, 0, 0, 32'h1);
    b.read_counter(0, 7);
    b.read_counter(5, 7);
    b.send_config(0, 0, 0, 32'h0);

    // toggles with dirty entries
    b.make_phrase();
    enable = 1'b1;
    for (int n = 0; n < 24; n++) begin
      b.send_phrase(8 + b.random_below(9));
      b.send_idle(b.random_below(3) == 0 ? b.random_below(4) : 0);
      if (n % 5 != 4)
        enable = ~enable;
      b.send_config(2, 0, 0, 32'(enable));
      if (n % 2 == 0)
        b.read_counter(b.random_below(8), 7);
      b.send_phrase(1 + b.random_below(8));
    end
    wait_idle();
    for (int source = 0; source < 9; source++)
      b.read_source(source);

    // packets back to back
    b.send_config(2, 0, 0, 32'(~enable));
    b.send_config(2, 0, 0, 32'(enable));
    b.send_config(0, 0, 0, 32'h0);
    b.send_phrase(8);
    wait_idle();
    b.out_ready_percent = 0;
    b.send_phrase(12);
    enable = ~enable;
    b.send_config(2, 0, 0, 32'(enable));
    b.send_phrase(6);
    wait_cycles(60);
    b.out_ready_percent = 100;
    wait_idle();

    // seed writes
    b.send_phrase(8);
    b.send_config(1, 0, 0, b.random_word());
    b.send_phrase(16);
    b.send_config(1, 0, 0, 32'h0);
    b.send_phrase(8);
    b.send_config(1, 0, 0, 32'hFFFFFFFF);
    b.send_mixed(60, 0);
    b.send_config(1, 0, 0, 32'h0);
    wait_idle();

    // every counter
    b.read_everything();
    wait_idle();

    // no operation and reserved opcodes
    for (int n = 0; n < 15; n++) begin
      opcode = n % 5 == 0 ? 0 : 3 + n % 5;
      b.send_config(opcode, b.random_below(16), b.random_below(8), b.random_word());
      b.send_phrase(1);
    end
    b.send_mixed(200, 8);
    wait_idle();
    b.read_everything();
    wait_idle();
  endtask

  // reset

  task automatic check_first_access(input string where);
    if (b.first_accept_cycle != b.ready_rise_cycle)
      b.fail($sformatf("bench: the first access after %s came at cycle %0d, in_ready rose at %0d", where,
                       b.first_accept_cycle, b.ready_rise_cycle));
    b.first_accept_cycle = -1;
  endtask

  task automatic test_reset();
    int count;

    // power-up with a beat waiting
    b.make_phrase();
    b.send_phrase(1);
    power_up();
    wait_ready();
    check_first_access("power-up");
    b.send_phrase(24);
    b.send_config(1, 0, 0, b.random_word());
    b.send_config(2, 0, 0, 32'h0);
    b.send_phrase(16);
    wait_idle();

    // reset of an idle engine
    pulse_reset(4, 0.5);
    b.stimulus_seed = 32'h0;
    b.send_phrase(1);
    wait_ready();
    check_first_access("a reset of an idle engine");
    b.send_config(2, 0, 0, 32'h1);
    b.read_everything();
    b.send_phrase(16);
    wait_idle();

    // reset in mid-traffic
    for (int phase = 0; phase < 3; phase++) begin
      b.out_ready_percent = 70 + 15 * phase;
      b.send_phrase(40);
      b.read_counter(8, 0);
      b.send_phrase(40);
      count = b.accepted_count;
      wait_accepted(count + 30);
      fall_reset(phase == 0 ? 0.3 : (phase == 1 ? 0.6 : 0.9));
      if (!in_valid)
        b.fail("bench: in_valid was low as rst_n fell");
      rise_reset(4 + 3 * phase);
      b.drop_source();
      b.send_phrase(1);
      b.stimulus_seed = 32'h0;
      wait_ready();
      check_first_access("a reset in mid-traffic");
      b.out_ready_percent = 100;
      b.read_everything();
      b.send_phrase(16);
      wait_idle();
    end

    // reset with a packet waiting
    b.out_ready_percent = 0;
    b.send_phrase(14);
    b.read_counter(8, 1);
    b.send_phrase(4);
    wait_cycles(40);
    pulse_reset(5, 0.5);
    b.out_ready_percent = 100;
    b.drop_source();
    b.read_counter(8, 1);
    wait_ready();
    check_first_access("a reset with a packet waiting");
    b.read_everything();
    wait_idle();

    // reset during a flush
    for (int delay = 1; delay < 6; delay += 2) begin
      b.send_phrase(16);
      wait_idle();
      count = b.accepted_count;
      b.send_config(2, 0, 0, 32'h0);
      b.send_phrase(8);
      wait_accepted(count + 1);
      wait_cycles(delay);
      pulse_reset(4, 0.7);
      b.drop_source();
      b.stimulus_seed = 32'h0;
      b.send_phrase(2);
      wait_ready();
      check_first_access("a reset during a flush");
      b.read_source(8);
      for (int source = 0; source < 8; source++)
        b.read_counter(source, 7);
      wait_idle();
    end

    // reset during the clear, long reset
    pulse_reset(4, 0.5);
    wait_cycles(100);
    pulse_reset(6, 0.35);
    b.send_phrase(1);
    wait_ready();
    check_first_access("a reset during the SRAM clear");
    b.send_phrase(12);
    wait_idle();
    pulse_reset(40, 0.5);
    b.read_counter(8, 7);
    wait_ready();
    check_first_access("a long reset");
    b.read_everything();
    b.send_phrase(16);
    wait_idle();
  endtask

  // output back-pressure

  task automatic test_backpressure();
    logic [7:0]  first;
    logic [7:0]  second;
    logic [23:0] banks;

    power_up();

    // byte runs into banks 0 and 1
    first = b.run_value(0, 2, -1);
    second = b.run_value(1, 2, -1);
    b.out_ready_percent = 0;
    repeat (10) b.send_bytes(b.run_bytes(first));
    repeat (10) b.send_bytes(b.run_bytes(second));
    wait_cycles(200);
    b.out_ready_percent = 100;
    wait_idle();

    // eight operations a beat
    b.out_ready_percent = 0;
    for (int bank = 0; bank < 2; bank++) begin
      banks = {8{3'(bank)}};
      repeat (10) b.send_bytes(b.steer_free(banks, 1'b1));
    end
    b.read_counter(0, 0);
    repeat (6) b.send_bytes(b.conflict_free_bytes());
    wait_cycles(200);
    b.out_ready_percent = 100;
    wait_idle();

    // random out_ready
    for (int rate = 10; rate <= 90; rate += 20) begin
      b.out_ready_percent = rate;
      b.send_mixed(150, 3);
      wait_idle();
    end

    // alternating out_ready, long stalls
    b.out_ready_alternate = 1'b1;
    b.send_mixed(150, 0);
    wait_idle();
    b.out_ready_alternate = 1'b0;
    for (int n = 0; n < 4; n++) begin
      b.out_ready_percent = 100;
      repeat (40) b.send_bytes(b.conflict_free_bytes());
      wait_cycles(15);
      b.out_ready_percent = 0;
      wait_cycles(30 + 20 * n);
    end
    b.out_ready_percent = 100;
    wait_idle();
    b.read_source(8);
    wait_idle();
  endtask

  // 16-bit position wrap

  task automatic test_wrap();
    logic [87:0] bytes;
    logic [87:0] pass [16];

    power_up();

    // data repeating after 65,536 positions
    for (int k = 0; k < 16; k++)
      pass[k] = k % 4 == 3 ? b.periodic_bytes(1 + b.random_below(4)) : b.random_bytes();
    for (int round = 0; round < 3; round++) begin
      b.next_position = 16'hFFC0;
      for (int k = 0; k < 16; k++)
        b.send_bytes(pass[k]);
    end
    wait_idle();

    // overlapping bases around the wrap
    for (int n = 0; n < 20; n++) begin
      bytes = n % 2 == 0 ? b.run_bytes(8'(b.random_word())) : b.periodic_bytes(2 + b.random_below(3));
      b.next_position = 16'hFFF8 + 16'(b.random_below(16));
      b.send_bytes(bytes);
      b.next_position -= 16'(8 + 1 + b.random_below(7));
      b.send_bytes(bytes);
      b.next_position -= 16'd8;
      b.send_bytes(bytes);
    end
    wait_idle();

    // workload across the wrap, twice
    b.build_workload(8 * 128 + 3);
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 128; k++)
        b.send(b.data_beat(b.stream_bytes(8*k), 16'hFE00 + 16'(8*k)));
    wait_idle();
  endtask

  // writeback drain

  // With the cache disabled, eight operations a beat reach one macro of the bank, so every one reads that
  // macro, the writeback queue fills and the head is held for each drain. The beats come back in rounds,
  // so that every key finds its earlier positions.
  task automatic fill_bank(input int bank, input int beat_count, input int rounds, input int readout_rounds);
    logic [87:0] pool [$];
    b.steer_macro = 0;
    repeat (beat_count) pool.push_back(b.steer_free({8{3'(bank)}}, 1'b1));
    b.steer_macro = -1;
    for (int round = 0; round < rounds; round++) begin
      foreach (pool[n])
        b.send_bytes(pool[n]);
      if (round % readout_rounds == readout_rounds - 1)
        b.read_source(bank);
    end
    wait_idle();
  endtask

  task automatic test_wbdrain();
    int         bank;
    logic [7:0] target;
    logic [7:0] neighbour;
    logic [7:0] far;

    power_up();
    bank = b.random_below(8);
    b.send_config(2, 0, 0, 32'h0);
    target = b.run_value(bank, 0, -1);
    neighbour = b.run_value(bank, 0, b.slot_of(b.run_key(target), b.stimulus_seed));
    far = b.run_value(bank, 1, -1);

    // one entry, then its bucket
    for (int round = 0; round < 3; round++)
      for (int gap = 0; gap < 10; gap++) begin
        b.send_bytes(b.run_bytes(target));
        b.send_idle(gap);
        b.send_bytes(b.run_bytes(target));
        b.send_idle(12);
      end

    // with either macro busy
    for (int gap = 0; gap < 8; gap++) begin
      b.send_bytes(b.run_bytes(target));
      b.send_bytes(b.run_bytes(neighbour));
      b.send_idle(gap);
      b.send_bytes(b.run_bytes(target));
      b.send_bytes(b.run_bytes(far));
      b.send_bytes(b.run_bytes(target));
      b.send_idle(12);
    end
    for (int n = 0; n < 60; n++) begin
      case (b.random_below(3))
        0: b.send_bytes(b.run_bytes(target));
        1: b.send_bytes(b.run_bytes(neighbour));
        default: b.send_bytes(b.run_bytes(far));
      endcase
      b.send_idle(b.random_below(3));
    end
    wait_idle();
    b.read_source(bank);

    // With every operation in one macro, no entry can drain and the queue fills.
    for (int n = 0; n < 100; n++)
      b.send_key(b.fresh_key(bank, 0));
    wait_idle();
    b.read_source(bank);

    // every bank filled in turn, then bank 0 past 4,096 held cycles
    for (int k = 0; k < 8; k++)
      fill_bank(k, 8, 2, 2);
    fill_bank(0, 128, 7, 1);
    b.send_config(2, 0, 0, 32'h1);
    for (int n = 0; n < 120; n++)
      b.send_key(b.fresh_key(bank, 1));
    wait_idle();
    b.read_source(bank);

    // every bank at full rate
    b.steer_macro = 0;
    for (int n = 0; n < 150; n++)
      b.send_bytes(b.conflict_free_bytes());
    b.send_config(2, 0, 0, 32'h0);
    for (int n = 0; n < 150; n++)
      b.send_bytes(b.conflict_free_bytes());
    b.steer_macro = -1;
    b.send_config(2, 0, 0, 32'h1);
    wait_idle();
    for (int source = 0; source < 9; source++)
      b.read_source(source);
    wait_idle();

    // spill and probe
    spill_cases(bank);

    // spilled victims
    b.find_pattern_keys(bank, HOT_DEPTH + 4, 0);
    for (int round = 0; round < 6; round++)
      for (int k = 0; k < HOT_DEPTH + 4; k++) begin
        b.send_bytes(b.lead_key_bytes(b.pattern_keys[k]));
        b.send_idle(b.random_below(4) == 0 ? b.random_below(3) : 0);
      end
    wait_idle();
    b.read_source(bank);
    wait_idle();
  endtask

  // long random mix

  task automatic test_random();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    b.random_state = 32'h9E3779B9 ^ 32'(seed * 7919);
    power_up();
    for (int block = 0; block < 12; block++) begin
      b.out_ready_percent = block % 4 == 0 ? 100 : 20 + b.random_below(80);
      b.source_gap_percent = block % 3 == 0 ? 0 : b.random_below(40);
      b.send_mixed(250, 4);
      if (block % 4 == 3)
        wait_idle();
    end
    wait_idle();
    b.source_gap_percent = 0;
    b.out_ready_percent = 100;
    b.read_everything();
    wait_idle();
  endtask

  // vectors of the reference model

  logic [127:0] golden_in [GOLDEN_WORDS];
  logic [559:0] golden_out [2 * GOLDEN_WORDS];

  task automatic test_golden();
    int input_count;
    int output_count;
    int handle;

    handle = $fopen("tests/cases/golden_in.hex", "r");
    if (handle == 0) begin
      b.fail("golden: tests/cases/golden_in.hex cannot be read");
      return;
    end
    $fclose(handle);
    handle = $fopen("tests/cases/golden_out.hex", "r");
    if (handle == 0) begin
      b.fail("golden: tests/cases/golden_out.hex cannot be read");
      return;
    end
    $fclose(handle);

    // An output line holds a reply bit and a beat. Entries left at all ones were not in the file.
    for (int k = 0; k < GOLDEN_WORDS; k++)
      golden_in[k] = '1;
    for (int k = 0; k < 2 * GOLDEN_WORDS; k++)
      golden_out[k] = '1;
    $readmemh("tests/cases/golden_in.hex", golden_in);
    $readmemh("tests/cases/golden_out.hex", golden_out);
    input_count = 0;
    while (input_count < GOLDEN_WORDS && golden_in[input_count] !== '1)
      input_count++;
    output_count = 0;
    while (output_count < GOLDEN_WORDS && golden_out[2*output_count] !== '1)
      output_count++;
    $display("INFO golden: %0d input words, %0d output beats", input_count, output_count);
    if (input_count == 0 || output_count != input_count) begin
      b.fail("golden: the vector files are empty or differ in length");
      return;
    end

    // timing-dependent reply values
    for (int k = 0; k < input_count; k++) begin
      b.golden_reply[k] = golden_out[2*k][0];
      b.golden_data[k] = golden_out[2*k + 1];
      b.golden_value_free[k] = golden_in[k][127] && golden_in[k][106:104] == 3'd3
                               && (golden_in[k][115:112] < 4'd8 || (golden_in[k][115:112] == 4'd8 && golden_in[k][110:108] >= 3'd5));
    end

    power_up();
    b.golden_next = 0;
    for (int k = 0; k < input_count; k++)
      b.send(golden_in[k]);
    wait_idle();
    if (b.delivered_count != input_count)
      b.fail($sformatf("golden: %0d beats delivered for %0d input words", b.delivered_count, input_count));
  endtask

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", b.test_name))
      b.test_name = "peak";
    b.check_hash();
    b.check_model();
    case (b.test_name)
      "peak": test_peak();
      "workload": test_workload();
      "conflicts": test_conflicts();
      "cache": test_cache();
      "config": test_config();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "wrap": test_wrap();
      "wbdrain": test_wbdrain();
      "random": test_random();
      "golden": test_golden();
      default: b.fail($sformatf("unknown run %s", b.test_name));
    endcase
    if (b.steer_misses > 0)
      b.fail($sformatf("bench: %0d keys could not be steered to their bank", b.steer_misses));
    if (b.expected_queue.size() != 0)
      b.fail($sformatf("%0d beats never left the output port", b.expected_queue.size()));
    b.finish_run();
  end

endmodule
