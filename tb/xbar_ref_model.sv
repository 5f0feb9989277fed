package xbar_ref_model_pkg;

  import xbar_pkg::*;

  // LATENCIES AND WINDOWS SEEN AT THE PORTS
  localparam int STALE_AGE = 1 << STALE_SHIFT;
  localparam int STALE_SURE_AGE = STALE_AGE + 80;   // the background scan visits each queue every 64 cycles
  localparam int ELIGIBLE_AFTER = 9;                // queue written at the end of cycle c0 + 8
  localparam int ARRIVAL_SLACK = 4;                 // order is free among cells this close
  localparam int GRANT_TO_CREDIT = 4;               // grant registered in cycle G, credit pulse in G + 4
  localparam int CREDIT_TO_BEAT0 = 3;
  localparam int CREDIT_TO_OCCUPANCY = 3;           // dequeue counts from the cycle after the grant
  localparam int NLB_WINDOW = 8;
  localparam int SERIALIZER_TO_BEAT0 = 1;           // L is taken in the cycle the serializer takes the cell
  localparam int LFSR_STEPS_AT_READY = 2;           // steps taken in the first cycle with egr_ready high
  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam int MAX_LAG = 10;
  localparam int HISTORY = 64;
  localparam int EGRESS_CREDIT_LAG = 6;
  localparam int EGRESS_CREDIT_MAX = (1 << EGRESS_CREDIT_BITS) - 1;
  localparam int RING_NODES = 1 + SLICES;
  localparam int RING_LATENCY = 2 * RING_NODES + 1;  // five nodes and six repeaters
  localparam int COPY_WINDOW = 32;                   // ring cycles from the data flit at its node to the core copy

  // CONFIGURATION FIELDS
  localparam int FIELD_TEL_FORCE = 0;
  localparam int FIELD_CTRL = 1;
  localparam int FIELD_ECN_MIN = FIELD_CTRL + SLICES;
  localparam int FIELD_ECN_SLOPE = FIELD_ECN_MIN + PORTS;
  localparam int FIELDS = FIELD_ECN_SLOPE + PORTS;

  localparam logic [15:0] CTRL_RESET = 16'h0002;
  localparam logic [15:0] ECN_MIN_RESET = 16'h0100;

  function automatic int field_default(int field);
    if (field >= FIELD_CTRL && field < FIELD_ECN_MIN) return int'(CTRL_RESET);
    if (field >= FIELD_ECN_MIN && field < FIELD_ECN_SLOPE) return int'(ECN_MIN_RESET);
    return 0;
  endfunction

  // OUTPUT NUMBERING
  // Slice s serves plane outputs s, s + 4, s + 8 and s + 12 as its outputs 0 to 3
  function automatic int slice_of(int output_port);
    return output_port % SLICES;
  endfunction

  function automatic int slice_output(int output_port);
    return output_port / SLICES;
  endfunction

  function automatic int plane_output(int slice, int local_output);
    return local_output * SLICES + slice;
  endfunction

  function automatic int beat0_phase(int output_port);
    return (slice_output(output_port) + 2) % 4;
  endfunction

  function automatic int grant_phase(int output_port);
    return (slice_output(output_port) + 3) % 4;
  endfunction

  // ERROR LOG
  class bench_log;
    static int errors;
    static int error_limit;
    static longint cycle;

    static function void clear();
      errors = 0;
      error_limit = 12;
      cycle = 0;
    endfunction

    static function void error(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    static function void note(string message);
      $display("NOTE cycle %0d: %s", cycle, message);
    endfunction
  endclass

  // RANDOM NUMBERS
  // A private generator keeps every run the same on RTL and netlists, whatever $urandom does there.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function logic [63:0] word();
      logic [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction
  endclass

  // CELL RECORD
  class xbar_cell;
    logic [CELL_BITS-1:0] data;
    int source;
    int dest;
    int id;
    longint arrival;      // cycle of beat 0 on ing_data
    longint grant;        // cycle in which the grant was registered
  endclass

  // QUEUE WRAPPERS
  // A push_back on an element of an array of queues, indexed by a variable inside a subroutine,
  // is lost in Verilator 5.046. Every such queue therefore sits in an object of its own.
  class cell_fifo;
    xbar_cell items[$];
    longint due[$];

    function void push(xbar_cell entry, longint cycle = 0);
      items.push_back(entry);
      due.push_back(cycle);
    endfunction

    function xbar_cell pop();
      void'(due.pop_front());
      return items.pop_front();
    endfunction

    function xbar_cell front();
      return items[0];
    endfunction

    function xbar_cell back();
      return items[items.size() - 1];
    endfunction

    function longint front_due();
      return due[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
      due.delete();
    endfunction
  endclass

  class int_list;
    int items[$];

    function void push(int value);
      items.push_back(value);
    endfunction

    function void push_front(int value);
      items.push_front(value);
    endfunction

    function int pop();
      return items.pop_front();
    endfunction

    function int front();
      return items[0];
    endfunction

    function int at(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // CONFIGURATION AS USED BY THE CORE
  // Each ring write (and each ring reset release) is an event. The core may use the new value
  // from the event on and must use it once the transfer window has passed.
  class field_history;
    longint times[$];
    int values[$];

    function void add(longint cycle, int value, longint window);
      if (values[values.size() - 1] == value && times[times.size() - 1] + window < cycle) begin
        return;
      end
      times.push_back(cycle);
      values.push_back(value);
      if (times.size() > 48) begin
        void'(times.pop_front());
        void'(values.pop_front());
      end
    endfunction

    // A ring reset loses the writes still on their way to their nodes
    function void drop_after(longint cycle);
      while (times.size() > 1 && times[times.size() - 1] > cycle) begin
        void'(times.pop_back());
        void'(values.pop_back());
      end
    endfunction

    function void possible(longint from, longint through, longint window, ref int result[$]);
      int base;
      result.delete();
      base = 0;
      for (int n = 0; n < times.size(); n++) begin
        if (times[n] < from - window) begin
          base = n;
        end
      end
      result.push_back(values[base]);
      for (int n = base + 1; n < times.size(); n++) begin
        if (times[n] <= through) begin
          bit seen;
          seen = 0;
          foreach (result[k]) begin
            if (result[k] == values[n]) begin
              seen = 1;
            end
          end
          if (!seen) begin
            result.push_back(values[n]);
          end
        end
      end
    endfunction
  endclass

  class config_history;
    field_history fields[FIELDS];
    longint window;
    longint ring_length;

    function new(longint ring_cycle_length);
      ring_length = ring_cycle_length;
      window = (COPY_WINDOW + 1) * ring_length;
      for (int field = 0; field < FIELDS; field++) begin
        fields[field] = new;
        fields[field].times.push_back(0);
        fields[field].values.push_back(field_default(field));
      end
    endfunction

    function void add(int field, longint cycle, int value);
      fields[field].add(cycle, value, window);
    endfunction

    function void possible(int field, longint from, longint through, ref int values[$]);
      fields[field].possible(from, through, window, values);
    endfunction

    function void drop_after(longint cycle);
      for (int field = 0; field < FIELDS; field++) begin
        fields[field].drop_after(cycle);
      end
    endfunction

    // Core cycles from a flit entering ring_in to its arrival at a node
    function longint reach(int node);
      return (2 * node + 1) * ring_length;
    endfunction
  endclass

  // CONFIGURATION RING
  class ring_model;
    bit expect_data[RING_NODES];
    bit serving[RING_NODES];
    bit serving_read[RING_NODES];
    logic [7:0] serving_address[RING_NODES];
    logic [15:0] registers[RING_NODES][256];
    config_history settings;
    int reads;
    int writes;
    int unserved;
    int passed;

    function new(config_history history);
      settings = history;
      reads = 0;
      writes = 0;
      unserved = 0;
      passed = 0;
      reset_nodes();
    endfunction

    static function logic [15:0] register_mask(int node, int address);
      if (node == 0) begin
        return (address == 0) ? 16'hFFFF : 16'h0000;
      end
      if (address == 8'h00) return 16'h0003;
      if (address >= 8'h10 && address < 8'h10 + SLICE_OUTPUTS) return 16'h01FF;
      if (address >= 8'h20 && address < 8'h20 + SLICE_OUTPUTS) return 16'h00FF;
      return 16'h0000;
    endfunction

    static function int register_field(int node, int address);
      if (node == 0) begin
        return (address == 0) ? FIELD_TEL_FORCE : -1;
      end
      if (address == 8'h00) return FIELD_CTRL + node - 1;
      if (address >= 8'h10 && address < 8'h10 + SLICE_OUTPUTS) begin
        return FIELD_ECN_MIN + plane_output(node - 1, address - 8'h10);
      end
      if (address >= 8'h20 && address < 8'h20 + SLICE_OUTPUTS) begin
        return FIELD_ECN_SLOPE + plane_output(node - 1, address - 8'h20);
      end
      return -1;
    endfunction

    function void reset_nodes();
      for (int node = 0; node < RING_NODES; node++) begin
        expect_data[node] = 0;
        serving[node] = 0;
        serving_read[node] = 0;
        serving_address[node] = 0;
        for (int address = 0; address < 256; address++) begin
          int field;
          field = register_field(node, address);
          registers[node][address] = (field < 0) ? 16'h0000 : 16'(field_default(field));
        end
      end
    endfunction

    // After a ring reset the core copies follow the defaults
    function void release_reset(longint core_cycle);
      for (int field = 0; field < FIELDS; field++) begin
        settings.add(field, core_cycle, field_default(field));
      end
    endfunction

    // One valid flit through every node in order
    function logic [15:0] pass(logic [15:0] flit, longint core_cycle);
      logic [15:0] word;
      word = flit;
      for (int node = 0; node < RING_NODES; node++) begin
        if (!expect_data[node]) begin
          logic [1:0] op;
          logic [2:0] hop;
          bit active;
          op = word[15:14];
          hop = word[13:11];
          active = (op == RING_OP_WRITE) || (op == RING_OP_READ);
          serving[node] = active && (hop == 0);
          serving_read[node] = (op == RING_OP_READ);
          serving_address[node] = word[7:0];
          if (active && hop == 0) begin
            word = {RING_OP_DONE, word[13:0]};
          end else if (active) begin
            word = {op, hop - 3'd1, word[10:0]};
          end
        end else if (serving[node]) begin
          int address;
          address = int'(serving_address[node]);
          if (serving_read[node]) begin
            word = registers[node][address];
            reads++;
          end else begin
            int field;
            field = register_field(node, address);
            registers[node][address] = word & register_mask(node, address);
            writes++;
            if (field >= 0) begin
              settings.add(field, core_cycle + settings.reach(node), int'(registers[node][address]));
            end
          end
        end
        expect_data[node] = !expect_data[node];
      end
      if (!expect_data[0] && (word[15:14] == RING_OP_WRITE || word[15:14] == RING_OP_READ)) begin
        unserved++;
      end
      passed++;
      return word;
    endfunction
  endclass

  // CROSSBAR PLANE
  class plane_model;
    config_history settings;
    cell_fifo queue[PORTS][PORTS];              // [input][output], FIFO order

    // occupancy model, final three cycles after the fact
    int occupancy[PORTS][PORTS];
    int_list arrival_source[HISTORY];
    int_list arrival_dest[HISTORY];
    longint arrival_cycle[HISTORY];
    int row_model[HISTORY][PORTS];
    int col_model[HISTORY][PORTS];
    longint model_cycle[HISTORY];
    bit model_valid[HISTORY];
    int model_era[HISTORY];
    int row_seen[HISTORY][PORTS];
    int col_seen[HISTORY][PORTS];
    longint seen_cycle[HISTORY];
    bit seen_valid[HISTORY];
    int seen_era[HISTORY];
    bit row_lag_ok[MAX_LAG + 1];
    bit col_lag_ok[MAX_LAG + 1];
    longint row_lag_first_miss[MAX_LAG + 1];
    longint col_lag_first_miss[MAX_LAG + 1];
    int lag_compares;

    // resets
    int era;
    longint reset_assert_cycle;

    // departures on the way to the egress pins
    cell_fifo expected[PORTS];
    xbar_cell current[PORTS];
    int beat[PORTS];

    // egress credits as the plane must hold them
    int egress_credit[PORTS];
    bit egress_near_full[PORTS];
    bit egress_pulse[HISTORY][PORTS];
    longint egress_pulse_cycle[HISTORY];
    bit egress_epoch;
    longint egress_epoch_start;

    // LFSR sequence and the cycle of its seed
    logic [15:0] lfsr_sequence[65535];
    longint lfsr_start;
    int ecn_exact;

    // statistics
    int accepted;
    int departed;
    int delivered;
    int order_checks;
    int order_decided;
    int telemetry_checked;
    int stale_departures;
    int idle_checks;
    longint sojourn_max;
    int ecn_cells[PORTS];
    int ecn_marked[PORTS];
    int marks_seen;
    int_list grant_log[PORTS];                  // input and age of each grant, when logging
    bit grant_logging[PORTS];
    int stale_ties[SLICES][BUSES];              // stale heads of one bus group with equal NLB
    int stale_nlb_orders[SLICES][BUSES];        // stale heads of one bus group with different NLB

    function new(config_history history);
      settings = history;
      era = 0;
      reset_assert_cycle = 0;
      accepted = 0;
      departed = 0;
      delivered = 0;
      order_checks = 0;
      order_decided = 0;
      telemetry_checked = 0;
      stale_departures = 0;
      idle_checks = 0;
      sojourn_max = 0;
      marks_seen = 0;
      lag_compares = 0;
      egress_epoch = 0;
      egress_epoch_start = 0;
      ecn_exact = 0;
      lfsr_sequence[0] = LFSR_SEED;
      for (int n = 1; n < 65535; n++) begin
        logic [15:0] value;
        value = lfsr_sequence[n - 1];
        lfsr_sequence[n] = {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
      end
      core_reset_release(0);
      for (int lag = 0; lag <= MAX_LAG; lag++) begin
        row_lag_ok[lag] = 1;
        col_lag_ok[lag] = 1;
        row_lag_first_miss[lag] = -1;
        col_lag_first_miss[lag] = -1;
      end
      for (int slot = 0; slot < HISTORY; slot++) begin
        model_valid[slot] = 0;
        seen_valid[slot] = 0;
        model_cycle[slot] = -1;
        seen_cycle[slot] = -1;
        arrival_cycle[slot] = -1;
        egress_pulse_cycle[slot] = -1;
        model_era[slot] = -1;
        seen_era[slot] = -1;
      end
      for (int i = 0; i < PORTS; i++) begin
        expected[i] = new;
        for (int j = 0; j < PORTS; j++) begin
          queue[i][j] = new;
        end
      end
      for (int slot = 0; slot < HISTORY; slot++) begin
        arrival_source[slot] = new;
        arrival_dest[slot] = new;
      end
      for (int j = 0; j < PORTS; j++) begin
        grant_log[j] = new;
        grant_logging[j] = 0;
      end
      for (int j = 0; j < PORTS; j++) begin
        ecn_cells[j] = 0;
        ecn_marked[j] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < BUSES; m++) begin
          stale_ties[s][m] = 0;
          stale_nlb_orders[s][m] = 0;
        end
      end
      flush();
    endfunction

    function void flush();
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++) begin
          queue[i][j].clear();
          occupancy[i][j] = 0;
        end
      end
      for (int slot = 0; slot < HISTORY; slot++) begin
        arrival_source[slot].clear();
        arrival_dest[slot].clear();
        arrival_cycle[slot] = -1;
        egress_pulse_cycle[slot] = -1;
      end
      for (int j = 0; j < PORTS; j++) begin
        expected[j].clear();
        egress_credit[j] = 0;
        egress_near_full[j] = 0;
      end
      egress_epoch = 0;
    endfunction

    // RESETS
    function void core_reset_assert(longint now);
      int dropped;
      dropped = 0;
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++) begin
          dropped += queue[i][j].size();
        end
      end
      flush();
      era++;
      reset_assert_cycle = now;
      bench_log::note($sformatf("core reset asserted with %0d cells queued", dropped));
    endfunction

    function void core_reset_release(longint now);
      lfsr_start = now;
    endfunction

    // The second edge after the reset falls may still carry one beat. A cell whose last beat it is
    // reaches the downstream if egr_ready is still high, and any other is cut.
    function void egress_grace(longint now, logic [PORTS-1:0] valid, logic [BEAT_BITS*PORTS-1:0] data,
                               bit ready, output logic [PORTS-1:0] completed);
      completed = '0;
      for (int j = 0; j < PORTS; j++) begin
        if (current[j] != null && beat[j] == 3 && valid[j] && ready) begin
          if (data[BEAT_BITS * j +: BEAT_BITS] !== current[j].data[BEAT_BITS * 3 +: BEAT_BITS]) begin
            bench_log::error($sformatf("output %0d beat 3 of the cell of input %0d (id %08h) is wrong in the cycle after the reset fell",
                                       j, current[j].source, current[j].id));
          end
          completed[j] = 1;
          delivered++;
        end
        current[j] = null;
        beat[j] = 0;
      end
    endfunction

    function void egress_ready_rise(longint now);
      egress_epoch = 1;
      egress_epoch_start = now;
      lfsr_start = now - LFSR_STEPS_AT_READY;
      for (int j = 0; j < PORTS; j++) begin
        egress_credit[j] = 0;
        egress_near_full[j] = 0;
      end
    endfunction

    function int queued();
      int total;
      total = 0;
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++) begin
          total += queue[i][j].size();
        end
      end
      for (int j = 0; j < PORTS; j++) begin
        total += expected[j].size();
        if (current[j] != null) begin
          total++;
        end
      end
      return total;
    endfunction

    // INGRESS
    function void accept(xbar_cell entry);
      int slot;
      slot = int'(entry.arrival % HISTORY);
      if (arrival_cycle[slot] != entry.arrival) begin
        arrival_source[slot].clear();
        arrival_dest[slot].clear();
        arrival_cycle[slot] = entry.arrival;
      end
      arrival_source[slot].push(entry.source);
      arrival_dest[slot].push(entry.dest);
      queue[entry.source][entry.dest].push(entry);
      accepted++;
    endfunction

    // OCCUPANCY HISTORY
    function void range_of(bit row, int index, longint from, longint through, int window_era,
                           output int low, output int high, output bit known);
      low = 1 << 30;
      high = -1;
      known = 1;
      for (longint y = from; y <= through; y++) begin
        int slot;
        int value;
        slot = int'(y % HISTORY);
        if (!model_valid[slot] || model_cycle[slot] != y || model_era[slot] != window_era) begin
          known = 0;
          return;
        end
        value = row ? row_model[slot][index] : col_model[slot][index];
        if (value < low) low = value;
        if (value > high) high = value;
      end
    endfunction

    function void occupancy_step(longint now, logic [PORTS*PORTS-1:0] credit,
                                 logic [OCC_BITS*PORTS-1:0] row_out, logic [OCC_BITS*PORTS-1:0] col_out,
                                 bit outputs_valid);
      longint y;
      int slot;
      int arrival_slot;
      y = now - CREDIT_TO_OCCUPANCY;
      slot = int'(y % HISTORY);
      arrival_slot = int'((y - ELIGIBLE_AFTER) % HISTORY);
      if (y - ELIGIBLE_AFTER >= 0 && arrival_cycle[arrival_slot] == y - ELIGIBLE_AFTER) begin
        for (int n = 0; n < arrival_source[arrival_slot].size(); n++) begin
          int source;
          int dest;
          source = arrival_source[arrival_slot].at(n);
          dest = arrival_dest[arrival_slot].at(n);
          occupancy[source][dest]++;
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++) begin
          if (credit[PORTS * i + j]) begin
            occupancy[i][j]--;
          end
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        row_model[slot][i] = 0;
        col_model[slot][i] = 0;
      end
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++) begin
          row_model[slot][i] += occupancy[i][j];
          col_model[slot][j] += occupancy[i][j];
        end
      end
      model_cycle[slot] = y;
      model_valid[slot] = !(y > reset_assert_cycle - CREDIT_TO_OCCUPANCY && y <= reset_assert_cycle + 1);
      model_era[slot] = era;

      // observed sums of this cycle
      slot = int'(now % HISTORY);
      for (int i = 0; i < PORTS; i++) begin
        row_seen[slot][i] = int'(row_out[OCC_BITS * i +: OCC_BITS]);
        col_seen[slot][i] = int'(col_out[OCC_BITS * i +: OCC_BITS]);
      end
      seen_cycle[slot] = now;
      seen_valid[slot] = outputs_valid;
      seen_era[slot] = era;

      // observed sums three cycles ago against the model at every lag
      compare_lagged(y);
    endfunction

    function void compare_lagged(longint y);
      int slot;
      int low;
      int high;
      bit known;
      slot = int'(y % HISTORY);
      if (y < MAX_LAG || seen_cycle[slot] != y || !seen_valid[slot]) begin
        return;
      end
      for (int lag = 0; lag <= MAX_LAG; lag++) begin
        int model_slot;
        model_slot = int'((y - lag) % HISTORY);
        if (!model_valid[model_slot] || model_cycle[model_slot] != y - lag || model_era[model_slot] != seen_era[slot]) begin
          continue;
        end
        for (int i = 0; i < PORTS; i++) begin
          if (row_seen[slot][i] != row_model[model_slot][i] && row_lag_ok[lag]) begin
            row_lag_ok[lag] = 0;
            row_lag_first_miss[lag] = y;
          end
          if (col_seen[slot][i] != col_model[model_slot][i] && col_lag_ok[lag]) begin
            col_lag_ok[lag] = 0;
            col_lag_first_miss[lag] = y;
          end
        end
      end
      lag_compares++;
      for (int i = 0; i < PORTS; i++) begin
        range_of(1, i, y - MAX_LAG, y, seen_era[slot], low, high, known);
        if (known && (row_seen[slot][i] < low || row_seen[slot][i] > high)) begin
          bench_log::error($sformatf("ing_row_occ of input %0d read %0d in cycle %0d, the model held %0d to %0d over the %0d cycles before",
                                     i, row_seen[slot][i], y, low, high, MAX_LAG));
        end
        range_of(0, i, y - MAX_LAG, y, seen_era[slot], low, high, known);
        if (known && (col_seen[slot][i] < low || col_seen[slot][i] > high)) begin
          bench_log::error($sformatf("ing_col_occ of output %0d read %0d in cycle %0d, the model held %0d to %0d over the %0d cycles before",
                                     i, col_seen[slot][i], y, low, high, MAX_LAG));
        end
      end
    endfunction

    // The sums must follow the model at one fixed lag over the whole run
    function void final_occupancy_check();
      int row_lag;
      int col_lag;
      row_lag = -1;
      col_lag = -1;
      for (int lag = MAX_LAG; lag >= 0; lag--) begin
        if (row_lag_ok[lag]) row_lag = lag;
        if (col_lag_ok[lag]) col_lag = lag;
      end
      if (lag_compares < 100) begin
        bench_log::error($sformatf("only %0d occupancy comparisons were made", lag_compares));
      end
      if (row_lag < 0) begin
        bench_log::error($sformatf("ing_row_occ follows the queue occupancy at no fixed lag (lag 3 first missed in cycle %0d, lag 4 in %0d)",
                                   row_lag_first_miss[3], row_lag_first_miss[4]));
      end else begin
        bench_log::note($sformatf("ing_row_occ equals the occupancy %0d cycles later", row_lag));
      end
      if (col_lag < 0) begin
        bench_log::error($sformatf("ing_col_occ follows the queue occupancy at no fixed lag (lag 2 first missed in cycle %0d, lag 3 in %0d)",
                                   col_lag_first_miss[2], col_lag_first_miss[3]));
      end else begin
        bench_log::note($sformatf("ing_col_occ equals the occupancy %0d cycles later", col_lag));
      end
    endfunction

    function int latest_nlb(int source, longint now);
      return row_model[int'((now - CREDIT_TO_OCCUPANCY) % HISTORY)][source];
    endfunction

    // ARBITRATION
    function bit beats(xbar_cell head, xbar_cell granted, bit head_stale, bit granted_stale,
                       int head_low, int head_high, int granted_low, int granted_high, bit known);
      if (head_stale && !granted_stale) return 1;
      if (!head_stale && granted_stale) return 0;
      if (!head_stale) begin
        if (head.arrival < granted.arrival) return 1;
        if (head.arrival > granted.arrival) return 0;
      end
      if (!known) return 0;
      if (head_low > granted_high) return 1;
      if (head_high < granted_low) return 0;
      if (head_low == head_high && granted_low == granted_high && head_low == granted_low) begin
        return head.source < granted.source;
      end
      return 0;
    endfunction

    function bit must_beat(xbar_cell head, xbar_cell granted, longint grant_cycle);
      longint head_age;
      longint granted_age;
      int head_low;
      int head_high;
      int granted_low;
      int granted_high;
      bit head_known;
      bit granted_known;
      head_age = grant_cycle - head.arrival;
      granted_age = grant_cycle - granted.arrival;
      range_of(1, head.source, grant_cycle - NLB_WINDOW, grant_cycle - 1, era, head_low, head_high, head_known);
      range_of(1, granted.source, grant_cycle - NLB_WINDOW, grant_cycle - 1, era, granted_low, granted_high, granted_known);
      for (int head_stale = 0; head_stale < 2; head_stale++) begin
        if (head_stale == 1 && head_age < STALE_AGE) continue;
        if (head_stale == 0 && head_age >= STALE_SURE_AGE) continue;
        for (int granted_stale = 0; granted_stale < 2; granted_stale++) begin
          if (granted_stale == 1 && granted_age < STALE_AGE) continue;
          if (granted_stale == 0 && granted_age >= STALE_SURE_AGE) continue;
          if (!beats(head, granted, head_stale[0], granted_stale[0], head_low, head_high, granted_low, granted_high,
                     head_known && granted_known)) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void check_grant(xbar_cell granted, int output_port, longint grant_cycle);
      if (granted.arrival + ELIGIBLE_AFTER > grant_cycle - 1) begin
        bench_log::error($sformatf("output %0d granted input %0d in cycle %0d for a cell whose beat 0 arrived in cycle %0d, before it was written",
                                   output_port, granted.source, grant_cycle, granted.arrival));
      end
      if (grant_logging[output_port]) begin
        grant_log[output_port].push(granted.source);
        grant_log[output_port].push(int'(grant_cycle - granted.arrival));
      end
      for (int k = 0; k < PORTS; k++) begin
        xbar_cell head;
        if (k == granted.source || queue[k][output_port].size() == 0) continue;
        head = queue[k][output_port].front();
        if (head.arrival + ELIGIBLE_AFTER + ARRIVAL_SLACK > grant_cycle - 1) continue;
        order_checks++;
        if (must_beat(head, granted, grant_cycle)) begin
          int head_low;
          int head_high;
          int granted_low;
          int granted_high;
          bit known;
          range_of(1, head.source, grant_cycle - NLB_WINDOW, grant_cycle - 1, era, head_low, head_high, known);
          range_of(1, granted.source, grant_cycle - NLB_WINDOW, grant_cycle - 1, era, granted_low, granted_high, known);
          bench_log::error($sformatf("output %0d granted input %0d (age %0d, NLB %0d to %0d) in cycle %0d over input %0d (age %0d, NLB %0d to %0d)",
                                     output_port, granted.source, grant_cycle - granted.arrival, granted_low, granted_high,
                                     grant_cycle, k, grant_cycle - head.arrival, head_low, head_high));
        end else if (must_beat(granted, head, grant_cycle)) begin
          order_decided++;
          note_stale_order(granted, head, output_port, grant_cycle);
        end
      end
    endfunction

    // A decided grant between two stale heads of one bus group, whose NLB held still over the window,
    // is settled in stage A by the NLB compare of the pair
    function void note_stale_order(xbar_cell granted, xbar_cell head, int output_port, longint grant_cycle);
      int granted_low;
      int granted_high;
      int head_low;
      int head_high;
      bit granted_known;
      bit head_known;
      if (granted.source / 4 != head.source / 4) return;
      if (grant_cycle - granted.arrival < STALE_SURE_AGE || grant_cycle - head.arrival < STALE_SURE_AGE) return;
      range_of(1, granted.source, grant_cycle - NLB_WINDOW, grant_cycle - 1, era, granted_low, granted_high, granted_known);
      range_of(1, head.source, grant_cycle - NLB_WINDOW, grant_cycle - 1, era, head_low, head_high, head_known);
      if (!granted_known || !head_known || granted_low != granted_high || head_low != head_high) return;
      if (granted_low == head_low) begin
        stale_ties[slice_of(output_port)][granted.source / 4]++;
      end else begin
        stale_nlb_orders[slice_of(output_port)][granted.source / 4]++;
      end
    endfunction

    // CREDIT PULSES
    // One pulse per departure, in the output's grant phase
    function void credit_step(longint now, int phase, logic [PORTS*PORTS-1:0] credit);
      for (int j = 0; j < PORTS; j++) begin
        int pulses;
        pulses = 0;
        for (int i = 0; i < PORTS; i++) begin
          if (credit[PORTS * i + j]) begin
            xbar_cell entry;
            pulses++;
            if (phase != (grant_phase(j) + GRANT_TO_CREDIT) % 4) begin
              bench_log::error($sformatf("ing_credit of crosspoint (%0d, %0d) pulsed in phase %0d, the grant phase of output %0d is %0d",
                                         i, j, phase, j, grant_phase(j)));
            end
            if (queue[i][j].size() == 0) begin
              bench_log::error($sformatf("ing_credit of crosspoint (%0d, %0d) pulsed with no cell queued there (phantom departure)", i, j));
              continue;
            end
            entry = queue[i][j].front();
            entry.grant = now - GRANT_TO_CREDIT;
            check_grant(entry, j, entry.grant);
            void'(queue[i][j].pop());
            expected[j].push(entry, now + CREDIT_TO_BEAT0);
            departed++;
          end
        end
        if (pulses > 1) begin
          bench_log::error($sformatf("output %0d has %0d credit pulses in one cycle", j, pulses));
        end
      end
    endfunction

    // WORK CONSERVATION
    // A waiting cell and a sure egress credit need a grant
    function void egress_pulse_seen(longint now, logic [PORTS-1:0] pulses);
      int slot;
      slot = int'(now % HISTORY);
      egress_pulse_cycle[slot] = now;
      for (int j = 0; j < PORTS; j++) begin
        egress_pulse[slot][j] = pulses[j];
      end
    endfunction

    function void idle_step(longint now, int phase, logic [PORTS*PORTS-1:0] credit);
      longint grant_cycle;
      longint pulse_cycle;
      int pulse_slot;
      grant_cycle = now - GRANT_TO_CREDIT;
      pulse_cycle = grant_cycle - EGRESS_CREDIT_LAG;
      pulse_slot = int'(pulse_cycle % HISTORY);
      if (!egress_epoch) begin
        return;
      end
      for (int j = 0; j < PORTS; j++) begin
        if (pulse_cycle >= egress_epoch_start && egress_pulse_cycle[pulse_slot] == pulse_cycle && egress_pulse[pulse_slot][j]) begin
          if (egress_credit[j] < EGRESS_CREDIT_MAX) begin
            egress_credit[j]++;
          end
          if (egress_credit[j] >= EGRESS_CREDIT_MAX - EGRESS_CREDIT_LAG) begin
            egress_near_full[j] = 1;
          end
        end
      end
      for (int j = 0; j < PORTS; j++) begin
        bit granted;
        bit waiting;
        int needed;
        if (phase != grant_phase(j)) continue;
        granted = 0;
        for (int i = 0; i < PORTS; i++) begin
          if (credit[PORTS * i + j]) granted = 1;
        end
        waiting = 0;
        for (int i = 0; i < PORTS; i++) begin
          if (queue[i][j].size() > 0 && queue[i][j].front().arrival + ELIGIBLE_AFTER + ARRIVAL_SLACK <= grant_cycle - 1) begin
            waiting = 1;
          end
        end
        needed = egress_near_full[j] ? 2 * EGRESS_CREDIT_LAG : 1;
        if (!granted && waiting && egress_credit[j] >= needed && grant_cycle - egress_epoch_start > 2 * EGRESS_CREDIT_LAG) begin
          bench_log::error($sformatf("output %0d made no grant in cycle %0d while it held at least %0d egress credits and a cell waited",
                                     j, grant_cycle, egress_credit[j]));
        end
        if (waiting) idle_checks++;
        // a lower bound of the plane's count, so it may go below zero while pulses are in flight
        if (granted) begin
          egress_credit[j]--;
        end
      end
    endfunction

    // EGRESS BEATS
    function void egress_step(longint now, logic [PORTS-1:0] valid, logic [BEAT_BITS*PORTS-1:0] data,
                              output logic [PORTS-1:0] completed);
      completed = '0;
      for (int j = 0; j < PORTS; j++) begin
        logic [63:0] word;
        bit beat0_due;
        word = data[BEAT_BITS * j +: BEAT_BITS];
        while (expected[j].size() > 0 && expected[j].front_due() < now) begin
          bench_log::error($sformatf("output %0d sent no beat 0 in cycle %0d for the cell of input %0d (id %08h) credited 3 cycles before",
                                     j, expected[j].front_due(), expected[j].front().source, expected[j].front().id));
          void'(expected[j].pop());
        end
        beat0_due = expected[j].size() > 0 && expected[j].front_due() == now;
        if (beat[j] != 0) begin
          if (!valid[j]) begin
            bench_log::error($sformatf("output %0d dropped egr_valid at beat %0d of the cell of input %0d", j, beat[j], current[j].source));
            beat[j] = 0;
            current[j] = null;
          end else begin
            if (word !== current[j].data[BEAT_BITS * beat[j] +: BEAT_BITS]) begin
              bench_log::error($sformatf("output %0d beat %0d of the cell of input %0d (id %08h) is %016h, expected %016h",
                                         j, beat[j], current[j].source, current[j].id, word,
                                         current[j].data[BEAT_BITS * beat[j] +: BEAT_BITS]));
            end
            beat[j]++;
            if (beat[j] == 4) begin
              beat[j] = 0;
              current[j] = null;
              completed[j] = 1;
              delivered++;
            end
          end
          if (beat0_due) begin
            bench_log::error($sformatf("output %0d was due to start a cell while still sending one", j));
            void'(expected[j].pop());
          end
        end else if (valid[j]) begin
          if (!beat0_due) begin
            bench_log::error($sformatf("output %0d sent a beat (%016h) with no credited departure 3 cycles before", j, word));
          end else begin
            current[j] = expected[j].pop();
            check_header(j, current[j], word, now);
            beat[j] = 1;
          end
        end else if (beat0_due) begin
          bench_log::error($sformatf("output %0d sent no beat 0 for the cell of input %0d (id %08h) credited 3 cycles before",
                                     j, expected[j].front().source, expected[j].front().id));
          void'(expected[j].pop());
        end
      end
    endfunction

    // HEADER REWRITE
    function void check_header(int output_port, xbar_cell entry, logic [63:0] word, longint now);
      logic [63:0] sent;
      logic [63:0] fixed;
      int force_values[$];
      int control_values[$];
      int minimum_values[$];
      int slope_values[$];
      bit tel_may_clear;
      bit tel_may_set;
      bit tel_en_may_clear;
      bit tel_en_may_set;
      bit ecn_may;
      int ncb;
      int ncb_high;
      bit ncb_known;
      longint age;
      logic [15:0] sojourn;
      bit unchanged_ok;
      bit rewrite_ok;
      bit depth_ok;
      bit sojourn_ok;
      int slice;

      sent = entry.data[63:0];
      slice = slice_of(output_port);
      age = entry.grant - entry.arrival;
      sojourn = 16'(now - entry.arrival);
      if (now - entry.arrival > sojourn_max) sojourn_max = now - entry.arrival;
      if (age >= STALE_AGE) stale_departures++;

      // bits the plane never touches
      fixed = 64'hFFFF_0000_FE00_FF9F;
      if (((word ^ sent) & fixed) != 0) begin
        bench_log::error($sformatf("output %0d header of input %0d (id %08h) is %016h, sent %016h: fixed bits changed",
                                   output_port, entry.source, entry.id, word, sent));
      end

      // TEL, set by TEL_FORCE
      settings.possible(FIELD_TEL_FORCE, entry.arrival - 4, entry.arrival + 12, force_values);
      tel_may_clear = 0;
      tel_may_set = 0;
      foreach (force_values[n]) begin
        if (sent[HDR_TEL] || force_values[n][entry.source]) tel_may_set = 1;
        else tel_may_clear = 1;
      end
      if (word[HDR_TEL] ? !tel_may_set : !tel_may_clear) begin
        bench_log::error($sformatf("output %0d cell of input %0d (id %08h) has TEL %0d, sent %0d with TEL_FORCE bit %0d",
                                   output_port, entry.source, entry.id, word[HDR_TEL], sent[HDR_TEL], force_values[0][entry.source]));
      end

      // telemetry fields, with NCB the column occupancy of the grant cycle, granted cell included
      settings.possible(FIELD_CTRL + slice, entry.grant - 4, now + 1, control_values);
      tel_en_may_clear = 0;
      tel_en_may_set = 0;
      foreach (control_values[n]) begin
        if (control_values[n][1]) tel_en_may_set = 1;
        else tel_en_may_clear = 1;
      end
      range_of(0, output_port, entry.grant, entry.grant, era, ncb, ncb_high, ncb_known);
      depth_ok = !ncb_known || int'(word[HDR_DEPTH_LSB +: 9]) == ncb;
      sojourn_ok = (age < STALE_SURE_AGE && word[HDR_SOJOURN_LSB +: 16] == sojourn)
                || (age >= STALE_AGE && word[HDR_SOJOURN_LSB +: 16] == 16'hFFFF);
      rewrite_ok = word[HDR_TEL] && tel_en_may_set && depth_ok && sojourn_ok;
      unchanged_ok = (!word[HDR_TEL] || tel_en_may_clear)
                  && word[HDR_DEPTH_LSB +: 9] == sent[HDR_DEPTH_LSB +: 9]
                  && word[HDR_SOJOURN_LSB +: 16] == sent[HDR_SOJOURN_LSB +: 16];
      if (word[HDR_TEL] && tel_en_may_set) telemetry_checked++;
      if (!rewrite_ok && !unchanged_ok) begin
        bench_log::error($sformatf("output %0d cell of input %0d (id %08h, age %0d at the grant): depth %0d sojourn %04h, expected %s (depth %0d, sojourn %04h%s), sent depth %0d sojourn %04h",
                                   output_port, entry.source, entry.id, age, word[HDR_DEPTH_LSB +: 9], word[HDR_SOJOURN_LSB +: 16],
                                   (word[HDR_TEL] && tel_en_may_set) ? "telemetry" : "no rewrite",
                                   ncb, sojourn, (age >= STALE_AGE) ? " or FFFF" : "",
                                   sent[HDR_DEPTH_LSB +: 9], sent[HDR_SOJOURN_LSB +: 16]));
      end

      // CE, set only by the ECN rule and never cleared
      if (sent[HDR_CE] && !word[HDR_CE]) begin
        bench_log::error($sformatf("output %0d cleared CE of the cell of input %0d (id %08h)", output_port, entry.source, entry.id));
      end
      if (!sent[HDR_CE]) begin
        settings.possible(FIELD_ECN_MIN + output_port, entry.grant - 4, now + 1, minimum_values);
        settings.possible(FIELD_ECN_SLOPE + output_port, entry.grant - 4, now + 1, slope_values);
        ecn_may = 0;
        foreach (control_values[a]) begin
          foreach (minimum_values[b]) begin
            foreach (slope_values[c]) begin
              if (control_values[a][0] && sent[HDR_ECT] && (!ncb_known || (ncb > minimum_values[b]
                  && (ncb - minimum_values[b]) * slope_values[c] >= 2))) begin
                ecn_may = 1;
              end
            end
          end
        end
        if (word[HDR_CE]) marks_seen++;
        if (word[HDR_CE] && !ecn_may) begin
          bench_log::error($sformatf("output %0d marked CE on the cell of input %0d (id %08h, ECT %0d) where the ECN rule cannot mark (NCB %0d, ECN_MIN %0d, ECN_SLOPE %0d, CTRL %0d)",
                                     output_port, entry.source, entry.id, sent[HDR_ECT], ncb,
                                     minimum_values[0], slope_values[0], control_values[0]));
        end
        if (sent[HDR_ECT] && ncb_known && control_values.size() == 1 && minimum_values.size() == 1
            && slope_values.size() == 1 && control_values[0][0]) begin
          check_mark(output_port, entry, word[HDR_CE], ncb, minimum_values[0], slope_values[0], now - SERIALIZER_TO_BEAT0);
        end
      end
    endfunction

    // The mark follows the slice's LFSR, seeded until two cycles before egr_ready rose
    function void check_mark(int output_port, xbar_cell entry, bit marked, int ncb, int minimum, int slope, longint taken);
      longint steps;
      logic [15:0] lfsr;
      bit predicted;
      steps = taken - lfsr_start;
      lfsr = (steps <= 0) ? LFSR_SEED : lfsr_sequence[int'(steps % 65535)];
      predicted = ncb > minimum && (ncb - minimum) * slope > int'(lfsr);
      ecn_exact++;
      ecn_cells[output_port]++;
      if (marked) ecn_marked[output_port]++;
      if (predicted != marked) begin
        bench_log::error($sformatf("output %0d %s the cell of input %0d (id %08h, NCB %0d, ECN_MIN %0d, ECN_SLOPE %0d), the LFSR of slice %0d read %04h",
                                   output_port, marked ? "marked" : "did not mark", entry.source, entry.id, ncb, minimum, slope,
                                   slice_of(output_port), lfsr));
      end
    endfunction

    function void ecn_summary(output int cells, output int marked);
      cells = 0;
      marked = 0;
      for (int j = 0; j < PORTS; j++) begin
        cells += ecn_cells[j];
        marked += ecn_marked[j];
      end
    endfunction
  endclass

endpackage
