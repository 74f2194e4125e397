// Glasgow-TL1 transaction-level reference model for the top-level testbench
package tl1_ref_pkg;

  import tl1_pkg::*;

  typedef logic [39:0] word_t;
  typedef logic [37:0] line_t;

  // fill port responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_MASK = 12'h014;
  localparam logic [11:0] REG_CNT_CORRECTED = 12'h020;
  localparam logic [11:0] REG_CNT_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] REG_CNT_POISON = 12'h028;
  localparam logic [11:0] REG_CNT_FAULT = 12'h02C;
  localparam logic [11:0] REG_CNT_RACE = 12'h030;
  localparam logic [11:0] REG_CNT_REPLAY = 12'h034;
  localparam logic [11:0] REG_CNT_FILL = 12'h038;
  localparam logic [11:0] REG_INJ_DATA = 12'h040;
  localparam logic [11:0] REG_INJ_TAG = 12'h044;

  localparam logic [31:0] ID_VALUE = {16'h544C, 8'h00, 8'(WAYS)};

  // IRQ_STATUS bits
  localparam int IRQ_UNCORRECTABLE = 0;
  localparam int IRQ_POISON = 1;
  localparam int IRQ_FAULT = 2;
  localparam int IRQ_FILL_ERROR = 3;

  // stored word: data 255:0, then the check word; poison is check-word bit 18
  localparam int CHECK_BASE = 256;
  localparam int POISON_BIT = CHECK_BASE + 18;

  // counters in the order of their offsets
  localparam int COUNTERS = 7;
  localparam int CNT_CORRECTED = 0;
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_POISON = 2;
  localparam int CNT_FAULT = 3;
  localparam int CNT_RACE = 4;
  localparam int CNT_REPLAY = 5;
  localparam int CNT_FILL = 6;

  function automatic logic [11:0] counter_offset(int index);
    return 12'h020 + 12'(4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      CNT_CORRECTED: return "CNT_CORRECTED";
      CNT_UNCORRECTABLE: return "CNT_UNCORRECTABLE";
      CNT_POISON: return "CNT_POISON";
      CNT_FAULT: return "CNT_FAULT";
      CNT_RACE: return "CNT_RACE";
      CNT_REPLAY: return "CNT_REPLAY";
      default: return "CNT_FILL";
    endcase
  endfunction

  // splitmix64 finaliser, the source of every pseudo-random value
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // address fields
  function automatic line_t line_of(word_t word);
    return word[39:2];
  endfunction

  function automatic int slice_of(word_t word);
    return int'(word[3:2]);
  endfunction

  function automatic int set_of(word_t word);
    return int'(word[7:4]);
  endfunction

  function automatic int set_key(line_t line);
    return int'(line[5:0]);
  endfunction

  function automatic word_t make_word(logic [31:0] tag, int set, int slice, int bank);
    return {tag, 4'(set), 2'(slice), 2'(bank)};
  endfunction

  function automatic line_t make_line(logic [31:0] tag, int set, int slice);
    return {tag, 4'(set), 2'(slice)};
  endfunction

  function automatic word_t lane_addr(logic [159:0] addr, int lane);
    return addr[40 * lane +: 40];
  endfunction

  // pass rules of the interface
  class tl1_split;

    // At 2 and 4 ways a bank has one macro, so A[4] leaves the rule.
    static function bit lanes_conflict(word_t a, word_t b);
      if (a[39:2] == b[39:2]) begin
        return 1'b0;
      end
      if (a[3:0] != b[3:0]) begin
        return 1'b0;
      end
      if (WAYS == 8) begin
        return a[4] == b[4];
      end
      return 1'b1;
    endfunction

    static function logic [3:0] lanes_in_line(logic [3:0] lanes, logic [159:0] addr, line_t line);
      logic [3:0] result;
      result = 4'b0;
      for (int i = 0; i < 4; i++) begin
        if (lanes[i] && line_of(lane_addr(addr, i)) == line) begin
          result[i] = 1'b1;
        end
      end
      return result;
    endfunction

    static function bit groups_conflict(logic [3:0] group_a, logic [3:0] group_b, logic [159:0] addr);
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (group_a[i] && group_b[j] && lanes_conflict(lane_addr(addr, i), lane_addr(addr, j))) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Passes of a quad by the rules of the interface. The second line is the line
    // of the lowest remaining lane whose remaining lanes have no bank conflict with
    // the first line's. A quad in which the candidate lane alone would have chosen
    // another line is marked, for a cover point.
    static function int count_passes(logic [3:0] valid, logic [159:0] addr, output bit ambiguous);
      logic [3:0] remaining;
      logic [3:0] first_lanes;
      logic [3:0] second_lanes;
      logic [3:0] candidate_lanes;
      int first;
      int chosen;
      int chosen_by_lane;
      int passes;
      remaining = valid;
      passes = 0;
      ambiguous = 1'b0;
      while (remaining != 4'b0) begin
        first = 0;
        while (!remaining[first]) begin
          first++;
        end
        first_lanes = lanes_in_line(remaining, addr, line_of(lane_addr(addr, first)));
        chosen = -1;
        chosen_by_lane = -1;
        for (int i = 0; i < 4; i++) begin
          if (remaining[i] && !first_lanes[i]) begin
            candidate_lanes = lanes_in_line(remaining, addr, line_of(lane_addr(addr, i)));
            if (chosen < 0 && !groups_conflict(first_lanes, candidate_lanes, addr)) begin
              chosen = i;
            end
            if (chosen_by_lane < 0 && !groups_conflict(first_lanes, 4'(1 << i), addr)) begin
              chosen_by_lane = i;
            end
          end
        end
        if (chosen != chosen_by_lane) begin
          ambiguous = 1'b1;
        end
        second_lanes = 4'b0;
        if (chosen >= 0) begin
          second_lanes = lanes_in_line(remaining, addr, line_of(lane_addr(addr, chosen)));
        end
        remaining = remaining & ~(first_lanes | second_lanes);
        passes++;
      end
      return passes;
    endfunction

    static function int count_lines(logic [3:0] valid, logic [159:0] addr);
      logic [3:0] remaining;
      int first;
      int lines;
      remaining = valid;
      lines = 0;
      while (remaining != 4'b0) begin
        first = 0;
        while (!remaining[first]) begin
          first++;
        end
        remaining = remaining & ~lanes_in_line(remaining, addr, line_of(lane_addr(addr, first)));
        lines++;
      end
      return lines;
    endfunction

  endclass

  // xorshift generator with a splitmix output stage
  class tl1_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed) | 64'h1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return mix64(state);
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next64();
      return int'(value[31:0] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Backing memory of the L2 fabric: data and response are functions of the address.
  class tl1_memory;
    logic [63:0] salt;
    int error_percent;
    logic [7:0] beat_resp [line_t];

    function new(logic [63:0] seed);
      salt = mix64(seed ^ 64'h5445_5854_5552_4531);
      error_percent = 0;
    endfunction

    function logic [255:0] data(word_t word);
      logic [255:0] value;
      for (int j = 0; j < 4; j++) begin
        value[64 * j +: 64] = mix64({word, 24'(j)} ^ salt);
      end
      return value;
    endfunction

    function logic [1:0] resp(word_t word);
      line_t line;
      logic [63:0] hash;
      int beat;
      line = line_of(word);
      beat = int'(word[1:0]);
      if (beat_resp.exists(line)) begin
        return beat_resp[line][2 * beat +: 2];
      end
      hash = mix64({26'h2A5, line} ^ salt);
      if (int'(hash[7:0]) * 100 < error_percent * 256) begin
        if (hash[8 + beat]) begin
          return hash[12 + beat] ? RESP_DECERR : RESP_SLVERR;
        end
      end
      return hash[20 + beat] ? RESP_EXOKAY : RESP_OKAY;
    endfunction

    function bit poisoned(word_t word);
      return resp(word) >= RESP_SLVERR;
    endfunction

    function void set_line_resp(line_t line, logic [7:0] codes);
      beat_resp[line] = codes;
    endfunction
  endclass

  // One accepted quad and what the scoreboard knows of it
  class tl1_quad;
    int unsigned id;
    logic [3:0] lane_valid;
    logic [159:0] addr;
    longint capture;
    int passes;
    int lines;
    bit ambiguous;
    bit timed;
    longint not_before;
    longint answered;

    function new(logic [3:0] valid, logic [159:0] lanes);
      lane_valid = valid;
      addr = lanes;
      passes = tl1_split::count_passes(valid, lanes, ambiguous);
      lines = tl1_split::count_lines(valid, lanes);
      timed = 1'b0;
      not_before = 0;
      capture = -1;
      answered = -1;
      id = 0;
    endfunction

    function string kind();
      if (lane_valid == 4'b0) begin
        return "empty";
      end
      return $sformatf("lines%0d_passes%0d", lines, passes);
    endfunction

    function string describe();
      string text;
      text = $sformatf("quad %0d valid %b", id, lane_valid);
      for (int i = 0; i < 4; i++) begin
        text = {text, $sformatf(" %010h", lane_addr(addr, i))};
      end
      return text;
    endfunction
  endclass

  // Stored state of one word: poison from its fill beat and injected flips
  typedef struct packed {
    logic poison;
    logic flip_a_valid;
    logic [8:0] flip_a;
    logic flip_b_valid;
    logic [8:0] flip_b;
  } stored_t;

  // What the lane of a response must carry
  typedef struct packed {
    logic [255:0] data;
    logic check_data;
    logic err;
    logic double_error;
    logic poison;
    logic [1:0] corrected;
  } lane_expect_t;

  class tl1_model;
    tl1_memory memory;
    tl1_quad outstanding [$];
    int unsigned next_id;

    // lines as filled since the last clk reset
    bit filled [line_t];
    stored_t stored [word_t];

    // Residency is known only while no set has taken more lines than it has
    // ways, because the first invalid way and the pointer's start are free.
    bit resident [line_t];
    int set_lines [int];
    bit set_unknown [int];

    // armed data injection, applied to the next fill
    bit data_injection_armed;
    logic [31:0] data_injection;

    // counters as the events predict; fills are counted on the port
    longint unsigned count [COUNTERS];
    bit counts_relational;
    logic [3:0] irq_status;

    function new(tl1_memory backing);
      memory = backing;
      next_id = 0;
      data_injection_armed = 1'b0;
      data_injection = 32'b0;
      counts_relational = 1'b0;
      clear_clk_domain();
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] = 0;
      end
    endfunction

    // state that rst_n clears
    function void clear_clk_domain();
      outstanding.delete();
      filled.delete();
      stored.delete();
      resident.delete();
      set_lines.delete();
      set_unknown.delete();
      irq_status = 4'b0;
      clear_counters();
    endfunction

    function void accept_quad(tl1_quad quad, longint edge_index);
      quad.id = next_id;
      next_id++;
      quad.capture = edge_index;
      outstanding.push_back(quad);
    endfunction

    function bit certainly_resident(line_t line);
      int key;
      key = set_key(line);
      if (set_unknown.exists(key)) begin
        return 1'b0;
      end
      return resident.exists(line);
    endfunction

    // some outstanding quad has a valid lane in the line
    function bit line_needed(line_t line);
      foreach (outstanding[q]) begin
        if (tl1_split::lanes_in_line(outstanding[q].lane_valid, outstanding[q].addr, line) != 4'b0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A fill request was taken on the port: record the line as the fill will store it.
    function string fill_started(line_t line);
      int key;
      string problem;
      stored_t word_state;
      word_t word;
      logic [1:0] bank;
      problem = "";
      key = set_key(line);
      if (!line_needed(line)) begin
        problem = $sformatf("fill of line %010h that no outstanding lane names", line);
      end else if (certainly_resident(line)) begin
        problem = $sformatf("second fill of line %010h while it is resident", line);
      end
      if (!set_unknown.exists(key)) begin
        if (!resident.exists(line)) begin
          resident[line] = 1'b1;
          if (set_lines.exists(key)) begin
            set_lines[key] = set_lines[key] + 1;
          end else begin
            set_lines[key] = 1;
          end
          if (set_lines[key] > WAYS) begin
            set_unknown[key] = 1'b1;
          end
        end
      end
      filled[line] = 1'b1;
      for (int beat = 0; beat < 4; beat++) begin
        word = {line, 2'(beat)};
        word_state = '0;
        word_state.poison = memory.poisoned(word);
        stored[word] = word_state;
      end
      if (data_injection_armed) begin
        bank = data_injection[20:19];
        word = {line, bank};
        word_state = stored[word];
        word_state.flip_a_valid = 1'b1;
        word_state.flip_a = data_injection[8:0];
        word_state.flip_b_valid = data_injection[18];
        word_state.flip_b = data_injection[17:9];
        stored[word] = word_state;
        data_injection_armed = 1'b0;
      end
      count[CNT_FILL]++;
      return problem;
    endfunction

    // an injection taken by a fill that had started before it was armed
    function void inject_into(line_t line, logic [31:0] value);
      word_t word;
      stored_t word_state;
      word = {line, value[20:19]};
      word_state = stored[word];
      word_state.flip_a_valid = 1'b1;
      word_state.flip_a = value[8:0];
      word_state.flip_b_valid = value[18];
      word_state.flip_b = value[17:9];
      stored[word] = word_state;
    endfunction

    function void fill_beat(logic [1:0] resp);
      if (resp >= RESP_SLVERR) begin
        irq_status[IRQ_FILL_ERROR] = 1'b1;
      end
    endfunction

    function void invalidate_set(int key);
      line_t lines [$];
      foreach (resident[line]) begin
        if (set_key(line) == key) begin
          lines.push_back(line);
        end
      end
      foreach (lines[i]) begin
        resident.delete(lines[i]);
      end
      set_lines.delete(key);
      set_unknown.delete(key);
    endfunction

    // code membership of a stored bit: 0 lower, 1 upper, -1 none
    static function int code_of(int index);
      if (index < 128) begin
        return 0;
      end
      if (index < 256) begin
        return 1;
      end
      if (index < CHECK_BASE + 9) begin
        return 0;
      end
      if (index < CHECK_BASE + 19) begin
        return 1;
      end
      return -1;
    endfunction

    function lane_expect_t expect_lane(word_t word, output string problem);
      lane_expect_t result;
      stored_t word_state;
      int flips [2];
      int index;
      bit poison;
      problem = "";
      result = '0;
      if (!stored.exists(word)) begin
        problem = $sformatf("lane of word %010h returned, but its line was never filled", word);
        return result;
      end
      word_state = stored[word];
      flips[0] = 0;
      flips[1] = 0;
      if (word_state.flip_a_valid) begin
        index = int'(word_state.flip_a);
        if (code_of(index) >= 0) begin
          flips[code_of(index)]++;
        end
      end
      if (word_state.flip_b_valid && !(word_state.flip_a_valid && word_state.flip_a == word_state.flip_b)) begin
        index = int'(word_state.flip_b);
        if (code_of(index) >= 0) begin
          flips[code_of(index)]++;
        end
      end else if (word_state.flip_b_valid) begin
        flips[0] = 0;
        flips[1] = 0;
      end
      poison = word_state.poison;
      result.data = memory.data(word);
      result.double_error = (flips[0] >= 2) || (flips[1] >= 2);
      result.corrected = {1'(flips[1] == 1), 1'(flips[0] == 1)};
      if (result.double_error) begin
        result.corrected = 2'b0;
      end
      result.poison = poison && !result.double_error;
      result.err = poison || result.double_error;
      result.check_data = !result.double_error;
      return result;
    endfunction

    // Check one response against the oldest outstanding quad.
    function string respond(logic [3:0] lane_valid, logic [1023:0] data, logic [3:0] err, output tl1_quad quad);
      string problem;
      string lane_problem;
      lane_expect_t expected;
      word_t word;
      problem = "";
      quad = null;
      if (outstanding.size() == 0) begin
        return "response with no outstanding quad";
      end
      quad = outstanding.pop_front();
      if (lane_valid !== quad.lane_valid) begin
        problem = $sformatf("rsp_lane_valid %b, expected %b for %s", lane_valid, quad.lane_valid, quad.describe());
        return problem;
      end
      for (int i = 0; i < 4; i++) begin
        if (!quad.lane_valid[i]) begin
          if (err[i] !== 1'b0) begin
            problem = $sformatf("rsp_err[%0d] high on an invalid lane of %s", i, quad.describe());
            return problem;
          end
          continue;
        end
        word = lane_addr(quad.addr, i);
        expected = expect_lane(word, lane_problem);
        if (lane_problem != "") begin
          return {lane_problem, " in ", quad.describe()};
        end
        if (err[i] !== expected.err) begin
          problem = $sformatf("rsp_err[%0d] %b, expected %b (word %010h) in %s", i, err[i], expected.err, word,
                              quad.describe());
          return problem;
        end
        if (expected.check_data && data[256 * i +: 256] !== expected.data) begin
          problem = $sformatf("rsp_data lane %0d of word %010h is %064h, expected %064h in %s", i, word,
                              data[256 * i +: 256], expected.data, quad.describe());
          return problem;
        end
        count[CNT_CORRECTED] += longint'(expected.corrected[0]) + longint'(expected.corrected[1]);
        if (expected.double_error) begin
          count[CNT_UNCORRECTABLE]++;
          irq_status[IRQ_UNCORRECTABLE] = 1'b1;
        end
        if (expected.poison) begin
          count[CNT_POISON]++;
          irq_status[IRQ_POISON] = 1'b1;
        end
      end
      return problem;
    endfunction

    // Expected events that the ports do not show, given by a directed test.
    // After a fill the first replayed lookup is at offset 4 of the fill's
    // window and is never raced, so a lone miss gives one replay and no race.
    function void expect_events(int races, int replays, int faults);
      count[CNT_RACE] += longint'(races);
      count[CNT_REPLAY] += longint'(replays);
      count[CNT_FAULT] += longint'(faults);
      if (faults > 0) begin
        irq_status[IRQ_FAULT] = 1'b1;
      end
    endfunction

    // Compare counters read from the port with the prediction.
    function string check_counters(logic [31:0] read [COUNTERS]);
      string problem;
      longint unsigned fills;
      problem = "";
      fills = longint'(read[CNT_FILL]);
      for (int i = 0; i < COUNTERS; i++) begin
        if (counts_relational && (i == CNT_RACE || i == CNT_REPLAY)) begin
          continue;
        end
        if (longint'(read[i]) != (count[i] & 64'hFFFF_FFFF)) begin
          problem = $sformatf("%s reads %0d, expected %0d", counter_name(i), read[i], count[i]);
          return problem;
        end
      end
      if (counts_relational) begin
        if (longint'(read[CNT_RACE]) > fills) begin
          problem = $sformatf("CNT_RACE %0d above CNT_FILL %0d", read[CNT_RACE], fills);
        end else if (longint'(read[CNT_REPLAY]) != fills + longint'(read[CNT_RACE]) + longint'(read[CNT_FAULT])) begin
          problem = $sformatf("CNT_REPLAY %0d is not CNT_FILL %0d + CNT_RACE %0d + CNT_FAULT %0d", read[CNT_REPLAY],
                              fills, read[CNT_RACE], read[CNT_FAULT]);
        end
      end
      return problem;
    endfunction
  endclass

endpackage
