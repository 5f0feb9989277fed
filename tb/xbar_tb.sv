module xbar_tb;

  import xbar_pkg::*;
  import xbar_ref_model_pkg::*;

  localparam real RING_PERIOD_NS = 8.0;
  localparam int CORE_READY_LIMIT = 200;
  localparam int CORE_RESET_MIN = 40;
  localparam int RING_RESET_MIN = 8;
  localparam int EGRESS_READY_LIMIT = 5;
  localparam int TIE_CELLS = 2;                 // cells of every queue in the stale tie run
  localparam int TIE_SPACING = 20;              // cycles between its single egress credits
  localparam int EARLY_CREDIT_WAIT = 100;       // cycles the cell of the staggered release run must wait

  // DUT PORTS
  logic                       core_clk;
  logic                       core_rst_n;
  logic                       ring_clk;
  logic                       ring_rst_n;
  logic [TIME_BITS-1:0]       time_now;
  logic [PORTS-1:0]           ing_valid;
  logic [BEAT_BITS*PORTS-1:0] ing_data;
  logic [PORTS*PORTS-1:0]     ing_credit;
  logic [OCC_BITS*PORTS-1:0]  ing_row_occ;
  logic [OCC_BITS*PORTS-1:0]  ing_col_occ;
  logic                       ing_ready;
  logic [PORTS-1:0]           egr_valid;
  logic [BEAT_BITS*PORTS-1:0] egr_data;
  logic [PORTS-1:0]           egr_credit;
  logic                       egr_ready;
  logic                       ring_in_valid;
  logic [RING_BITS-1:0]       ring_in_data;
  logic                       ring_in_ready;
  logic                       ring_out_valid;
  logic [RING_BITS-1:0]       ring_out_data;
  logic                       scan_en;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  xbar dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .time_now       (time_now),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_credit     (ing_credit),
    .ing_row_occ    (ing_row_occ),
    .ing_col_occ    (ing_col_occ),
    .ing_ready      (ing_ready),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_credit     (egr_credit),
    .egr_ready      (egr_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string         test_name;
  int            seed;
  real           period_ns;
  longint        cycle_limit;
  bench_random   rng;
  config_history settings;
  ring_model     ring;
  plane_model    plane;
  longint        cycle;
  longint        ring_cycle;
  logic [15:0]   time_start;
  bit            started;
  event          core_tick;
  event          ring_tick;

  // CORE RESET TRACKING
  bit     core_reset_active;
  bit     core_outputs_judged;
  longint core_reset_cycle;
  longint core_release_cycle;
  bit     ing_ready_up;
  bit     egr_ready_up;
  longint ing_ready_rise_cycle;
  int     core_resets;
  bit     ready_late_reported;
  bit     hold_slice1_release;                  // asks for slice 1 to leave the next core reset one cycle late
  bit     hold_slice1_ring_release;             // asks for slice 1 to leave the next ring reset one ring edge late

  // INGRESS PIPELINES
  int                   credits[PORTS][PORTS];
  int                   load[PORTS];
  int                   weight[PORTS][PORTS];
  int_list              directed[PORTS];
  bit                   permutation_mode;
  int                   permutation[PORTS];
  int                   tel_rate;
  int                   ect_rate;
  int                   ce_rate;
  bit                   ingress_noise;
  int                   beat_left[PORTS];
  logic [CELL_BITS-1:0] sending[PORTS];
  int                   sequence_number[PORTS];
  int                   cells_sent;
  int                   garbage_cells;
  bit                   first_beat_taken;
  longint               first_beat_cycle;
  bit                   ready_burst;    // every input sends a plain cell in the first frame of ing_ready
  bit                   burst_mode;     // every input sends to output (frame mod 16)

  // EGRESS DOWNSTREAM
  int capacity[PORTS];
  int buffered[PORTS];
  int drain[PORTS];                   // per mille of frames
  bit stalled[PORTS];
  int pending[PORTS];
  bit pulsed_last[PORTS];
  int pulses_epoch[PORTS];
  int cells_epoch[PORTS];
  int egress_beat[PORTS];
  int beat0_count[PORTS];
  int cut_cells;
  bit egress_noise;
  bit credit_bursts;                  // credits may come in consecutive cycles

  // IDLE OUTPUTS
  logic [BEAT_BITS*PORTS-1:0] egr_data_last;
  bit                         egr_ready_last;    // egr_ready high at the last sample, outside a core reset
  int                         idle_holds;

  // CONFIGURATION RING
  logic [17:0] ring_send[$];          // header mark, valid, flit
  logic [15:0] ring_expect[longint];
  bit          ring_reset_active;
  longint      ring_reset_cycle;
  bit          ring_noise;
  int          ring_noise_valid;      // per mille of reset cycles with ring_in_valid high
  int          ring_resets;
  int          ring_flits_checked;
  bit          ring_offered;          // the front of ring_send is on ring_in
  longint      ring_offer_cycle;
  bit          ring_open;             // a header has entered and its data flit has not
  logic [17:0] ring_open_header;
  int          ring_restarts;
  int          ring_held_cycles;
  logic        ring_edge_ready;       // ring_in_ready as the last rising edge took it
  bit          ring_ready_judged;

  // BYPASS TRIALS
  bit     trial_active;
  int     trial_output;
  int     trial_input;
  int     trial_countdown;
  longint trial_head_pulse;
  int     bypass_hits[4];

  // CHECKPOINT DEQUEUES
  int     checkpoint_hits;

  // TIMESTAMP WORD COINCIDENCES (R1)
  int enqueue_count[PORTS][PORTS];
  int dequeue_count[PORTS][PORTS];
  int same_word_events;

  // CLOCKS
  task automatic core_clock();
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  endtask

  task automatic ring_clock();
    #(0.3ns);
    forever begin
      #(RING_PERIOD_NS * 0.5 * 1ns);
      ring_clk = ~ring_clk;
    end
  endtask

  // Every port is sampled and driven a quarter period after the rising edge
  task automatic core_process();
    forever begin
      @(posedge core_clk);
      #(period_ns * 0.25 * 1ns);
      core_step();
      -> core_tick;
    end
  endtask

  task automatic ring_process();
    forever begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.25 * 1ns);
      ring_step();
      -> ring_tick;
    end
  endtask

  // A flit enters at an edge that sees ring_in_ready high, as at the plane's first repeater
  always @(posedge ring_clk) begin
    ring_edge_ready <= ring_in_ready;
  end

  // RING READY
  // An edge samples the ring_in_ready of the cycle before it. ring_in_ready must fall with ring_rst_n,
  // before any edge, and rise at the second edge after the release, so the third edge samples it high.
  // With slice 1's synchronizer held one edge late it rises at the third edge, and the fourth samples it.
  property ring_ready_follows_reset;
    @(posedge ring_clk) disable iff (!ring_ready_judged)
      ring_in_ready === (ring_rst_n && $past(ring_rst_n) && $past(ring_rst_n, 2)
                         && (!hold_slice1_ring_release || $past(ring_rst_n, 3)));
  endproperty

  ring_ready_timing: assert property (ring_ready_follows_reset)
    else $error("ring_in_ready is %b with ring_rst_n %b at this edge and %b, %b at the two before",
                $sampled(ring_in_ready), $sampled(ring_rst_n), $past(ring_rst_n), $past(ring_rst_n, 2));

  // RESULT
  function automatic void finish_run();
    int cells;
    int marked;
    plane.final_occupancy_check();
    plane.ecn_summary(cells, marked);
    $display("SUMMARY test=%s seed=%0d cycles=%0d sent=%0d accepted=%0d delivered=%0d cut=%0d garbage=%0d core_resets=%0d ring_resets=%0d",
             test_name, seed, cycle, cells_sent, plane.accepted, plane.delivered, cut_cells, garbage_cells, core_resets, ring_resets);
    $display("SUMMARY order_checks=%0d decided=%0d idle_checks=%0d idle_holds=%0d telemetry=%0d stale=%0d max_sojourn=%0d marks=%0d ecn_exact=%0d ecn_marked=%0d",
             plane.order_checks, plane.order_decided, plane.idle_checks, idle_holds, plane.telemetry_checked, plane.stale_departures,
             plane.sojourn_max, plane.marks_seen, cells, marked);
    $display("SUMMARY ring flits=%0d checked=%0d reads=%0d writes=%0d unserved=%0d held=%0d restarts=%0d",
             ring.passed, ring_flits_checked, ring.reads, ring.writes, ring.unserved, ring_held_cycles, ring_restarts);
    $display("FIGURE cycles %0d", cycle);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", bench_log::errors, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  // CORE CYCLE
  function automatic void core_step();
    logic [15:0]          now_time;
    int                   phase;
    logic [PORTS-1:0]     completed;
    logic [PORTS-1:0]     counted_pulses;
    logic [PORTS*PORTS-1:0] credit_sample;
    logic [PORTS-1:0]     valid_next;
    logic [BEAT_BITS*PORTS-1:0] data_next;
    bit                   outputs_valid;

    cycle++;
    bench_log::cycle = cycle;
    now_time = time_start + 16'(cycle);
    phase = int'(now_time[1:0]);

    // The first core reset has no falling edge, so a synchronizer may take it only at the first clock
    // edge. The outputs are judged from the second edge after that one, and before it they show the
    // start state, which a netlist run from random values leaves unknown.
    if (cycle > core_reset_cycle + 1) begin
      core_outputs_judged = 1;
    end
    credit_sample = core_outputs_judged ? ing_credit : '0;

    // RESET BEHAVIOUR AT THE PORTS
    if (core_reset_active && cycle > core_reset_cycle + 1) begin
      if (ing_ready !== 1'b0 || egr_ready !== 1'b0 || egr_valid !== '0 || ing_credit !== '0) begin
        bench_log::error($sformatf("in core reset: ing_ready %b egr_ready %b egr_valid %h ing_credit nonzero %0d",
                                   ing_ready, egr_ready, egr_valid, ing_credit != '0));
      end
    end
    if (core_reset_active && cycle > core_reset_cycle) begin
      credit_sample = '0;
    end
    if (!core_reset_active) begin
      if (!ing_ready_up) begin
        if (ing_credit !== '0) begin
          bench_log::error("ing_credit pulsed before ing_ready rose");
          credit_sample = '0;
        end
        if (ing_row_occ !== '0 || ing_col_occ !== '0) begin
          bench_log::error("ing_row_occ or ing_col_occ not zero after a core reset");
        end
        if (ing_ready === 1'b1) begin
          ing_ready_up = 1;
          ing_ready_rise_cycle = cycle;
          for (int i = 0; i < PORTS; i++) begin
            for (int j = 0; j < PORTS; j++) begin
              credits[i][j] = XPOINT_DEPTH;
            end
          end
          bench_log::note($sformatf("ing_ready rose %0d cycles after the release", cycle - core_release_cycle));
        end else if (ing_ready !== 1'b0) begin
          bench_log::error($sformatf("ing_ready is %b after the release", ing_ready));
        end else if (cycle - core_release_cycle > CORE_READY_LIMIT && !ready_late_reported) begin
          bench_log::error($sformatf("ing_ready still low %0d cycles after the release", CORE_READY_LIMIT));
          ready_late_reported = 1;
        end
      end else if (ing_ready !== 1'b1) begin
        bench_log::error("ing_ready fell outside a core reset");
      end
      if (!egr_ready_up) begin
        if (egr_valid !== '0) begin
          bench_log::error("egr_valid high before egr_ready rose");
        end
        if (egr_ready === 1'b1) begin
          egr_ready_up = 1;
          plane.egress_ready_rise(cycle);
          for (int j = 0; j < PORTS; j++) begin
            pending[j] = capacity[j] - buffered[j];
            pulses_epoch[j] = 0;
            cells_epoch[j] = 0;
          end
        end else if (cycle - core_release_cycle > EGRESS_READY_LIMIT && !ready_late_reported) begin
          bench_log::error($sformatf("egr_ready still low %0d cycles after the release", EGRESS_READY_LIMIT));
          ready_late_reported = 1;
        end
      end else if (egr_ready !== 1'b1) begin
        bench_log::error("egr_ready fell outside a core reset");
      end
    end
    outputs_valid = !core_reset_active && cycle > core_release_cycle;

    // CREDITS, OCCUPANCY AND DEPARTURES
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        if (credit_sample[PORTS * i + j]) begin
          credits[i][j]++;
          if (credits[i][j] > XPOINT_DEPTH) begin
            bench_log::error($sformatf("crosspoint (%0d, %0d) returned more than %0d credits", i, j, XPOINT_DEPTH));
          end
          note_dequeue(i, j);
        end
      end
    end
    trial_step(credit_sample);
    checkpoint_step(credit_sample);
    plane.credit_step(cycle, phase, credit_sample);
    plane.occupancy_step(cycle, credit_sample, ing_row_occ, ing_col_occ, outputs_valid);
    plane.idle_step(cycle, phase, credit_sample);
    if (!core_outputs_judged) begin
      completed = '0;
    end else if (core_reset_active && cycle == core_reset_cycle + 1) begin
      plane.egress_grace(cycle, egr_valid, egr_data, egr_ready === 1'b1, completed);
    end else begin
      plane.egress_step(cycle, egr_valid, egr_data, completed);
    end

    // IDLE OUTPUTS
    // An idle output keeps egr_data while egr_ready stays high. A core reset shifts the serializers, so
    // the check starts in the second cycle of egr_ready.
    if (egr_ready_last && !core_reset_active && egr_ready === 1'b1) begin
      for (int j = 0; j < PORTS; j++) begin
        if (egr_valid[j] === 1'b0) begin
          idle_holds++;
          if (egr_data[BEAT_BITS * j +: BEAT_BITS] !== egr_data_last[BEAT_BITS * j +: BEAT_BITS]) begin
            bench_log::error($sformatf("output %0d changed egr_data from %016h to %016h with egr_valid low",
                                       j, egr_data_last[BEAT_BITS * j +: BEAT_BITS], egr_data[BEAT_BITS * j +: BEAT_BITS]));
          end
        end
      end
    end
    egr_data_last = egr_data;
    egr_ready_last = core_outputs_judged && !core_reset_active && egr_ready === 1'b1;

    // EGRESS FRAMING AND DOWNSTREAM
    for (int j = 0; j < PORTS; j++) begin
      if (core_outputs_judged && egr_valid[j] === 1'b1) begin
        if (egress_beat[j] == 0) begin
          if (phase != beat0_phase(j)) begin
            bench_log::error($sformatf("output %0d started a cell in phase %0d", j, phase));
          end
          cells_epoch[j]++;
          beat0_count[j]++;
          if (cells_epoch[j] > pulses_epoch[j]) begin
            bench_log::error($sformatf("output %0d started cell %0d after egr_ready rose with only %0d credits returned",
                                       j, cells_epoch[j], pulses_epoch[j]));
          end
        end
        egress_beat[j] = (egress_beat[j] + 1) % 4;
      end else begin
        egress_beat[j] = 0;
      end
      if (completed[j]) begin
        buffered[j]++;
        if (buffered[j] > capacity[j]) begin
          bench_log::error($sformatf("output %0d overran its downstream of %0d slots", j, capacity[j]));
        end
      end
      // the downstream takes at most one cell a frame, drain[j] per mille of frames
      if (!stalled[j] && buffered[j] > 0 && phase == grant_phase(j) && rng.chance(drain[j])) begin
        buffered[j]--;
        if (egr_ready_up) begin
          pending[j]++;
        end
      end
      counted_pulses[j] = 0;
      if (egr_ready_up && pending[j] > 0 && (!pulsed_last[j] || (credit_bursts && rng.chance(500)))) begin
        counted_pulses[j] = 1;
        pending[j]--;
        pulses_epoch[j]++;
        pulsed_last[j] = 1;
      end else begin
        pulsed_last[j] = 0;
      end
    end
    plane.egress_pulse_seen(cycle, counted_pulses);
    if (trace_output >= 0) begin
      $display("TRACE %0d ph %0d out %0d valid %b credit_pulse %b ing_credit %h cap %0d buf %0d pend %0d stalled %0d epoch p%0d c%0d model %0d q %0d",
               cycle, phase, trace_output, egr_valid[trace_output], counted_pulses[trace_output],
               credit_column(credit_sample, trace_output), capacity[trace_output], buffered[trace_output], pending[trace_output],
               stalled[trace_output], pulses_epoch[trace_output], cells_epoch[trace_output], plane.egress_credit[trace_output],
               waiting_cells(trace_output));
    end

    // INGRESS PIPELINES
    if (phase == 0 && permutation_mode) begin
      shuffle_permutation();
    end
    for (int i = 0; i < PORTS; i++) begin
      logic [63:0] beat_word;
      bit valid_bit;
      beat_word = rng.word();
      valid_bit = ingress_noise ? rng.chance(500) : 1'b0;
      if (beat_left[i] > 0) begin
        beat_word = sending[i][BEAT_BITS * (4 - beat_left[i]) +: BEAT_BITS];
        if (!ingress_noise) valid_bit = 1'b1;
        beat_left[i]--;
      end else if (phase == i % 4) begin
        if (ing_ready_up && !core_reset_active && ing_ready === 1'b1) begin
          int dest;
          bit first_frame;
          first_frame = ready_burst && cycle < ing_ready_rise_cycle + 4;
          dest = first_frame ? first_frame_dest(i) : choose_dest(i);
          valid_bit = 1'b0;
          if (dest >= 0) begin
            xbar_cell entry;
            entry = make_cell(i, dest);
            if (first_frame) entry.data[HDR_TEL] = 1'b0;
            plane.accept(entry);
            note_enqueue(i, dest);
            credits[i][dest]--;
            sending[i] = entry.data;
            beat_word = entry.data[63:0];
            valid_bit = 1'b1;
            beat_left[i] = 3;
            cells_sent++;
            if (!first_beat_taken) begin
              first_beat_taken = 1;
              first_beat_cycle = cycle;
            end
          end
        end else if (valid_bit) begin
          garbage_cells++;
        end
      end
      valid_next[i] = valid_bit;
      data_next[BEAT_BITS * i +: BEAT_BITS] = beat_word;
    end

    // DRIVE
    time_now = now_time;
    ing_valid = valid_next;
    ing_data = data_next;
    for (int j = 0; j < PORTS; j++) begin
      egr_credit[j] = counted_pulses[j] || (!egr_ready_up && egress_noise && rng.chance(150));
    end
    scan_in = SCAN_CHAINS'(rng.next());

    if (cycle > cycle_limit) begin
      bench_log::error($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (bench_log::errors >= bench_log::error_limit) begin
      finish_run();
    end
  endfunction

  // DEBUG
  int trace_output;

  function automatic logic [PORTS-1:0] credit_column(logic [PORTS*PORTS-1:0] bits, int j);
    logic [PORTS-1:0] column;
    for (int i = 0; i < PORTS; i++) begin
      column[i] = bits[PORTS * i + j];
    end
    return column;
  endfunction

  function automatic int waiting_cells(int j);
    int total;
    total = 0;
    for (int i = 0; i < PORTS; i++) begin
      total += plane.queue[i][j].size();
    end
    return total;
  endfunction

  // TRAFFIC
  function automatic void shuffle_permutation();
    for (int i = 0; i < PORTS; i++) begin
      permutation[i] = i;
    end
    for (int i = PORTS - 1; i > 0; i--) begin
      int k;
      int swap;
      k = rng.below(i + 1);
      swap = permutation[i];
      permutation[i] = permutation[k];
      permutation[k] = swap;
    end
  endfunction

  function automatic int choose_dest(int i);
    int total;
    int pick;
    if (directed[i].size() > 0) begin
      int dest;
      dest = directed[i].front();
      if (credits[i][dest] > 0) begin
        void'(directed[i].pop());
        return dest;
      end
      return -1;
    end
    if (!rng.chance(load[i])) begin
      return -1;
    end
    if (permutation_mode && credits[i][permutation[i]] > 0) begin
      return permutation[i];
    end
    if (burst_mode) begin
      int frame_dest;
      frame_dest = int'(((time_start + 16'(cycle)) >> 2) % PORTS);
      return (credits[i][frame_dest] > 0) ? frame_dest : -1;
    end
    total = 0;
    for (int j = 0; j < PORTS; j++) begin
      if (credits[i][j] > 0) total += weight[i][j];
    end
    if (total == 0) begin
      return -1;
    end
    pick = rng.below(total);
    for (int j = 0; j < PORTS; j++) begin
      if (credits[i][j] > 0) begin
        if (pick < weight[i][j]) return j;
        pick -= weight[i][j];
      end
    end
    return -1;
  endfunction

  function automatic int first_frame_dest(int i);
    for (int n = 0; n < PORTS; n++) begin
      int dest;
      dest = (i + n) % PORTS;
      if (credits[i][dest] > 0 && weight[i][dest] > 0) return dest;
    end
    return -1;
  endfunction

  function automatic xbar_cell make_cell(int i, int dest);
    xbar_cell entry;
    logic [63:0] header;
    logic [63:0] tag;
    entry = new;
    header = rng.word();
    header[3:0] = 4'(dest);
    header[HDR_ECT] = rng.chance(ect_rate);
    header[HDR_CE] = rng.chance(ce_rate);
    header[HDR_TEL] = rng.chance(tel_rate);
    entry.id = {8'(core_resets), 4'(i), 20'(sequence_number[i])};
    sequence_number[i]++;
    tag = rng.word();
    tag[31:0] = entry.id;
    entry.data = {rng.word(), rng.word(), tag, header};
    entry.source = i;
    entry.dest = dest;
    entry.arrival = cycle;
    entry.grant = -1;
    return entry;
  endfunction

  // A grant reads the new head's stamp in the cycle its grant becomes visible. The same input's cell
  // for another output of the slice is written in that cycle if its beat 0 came 11 cycles before.
  // Slots are counted from the last core reset, so the count assumes that pointers restart at zero.
  function automatic void note_enqueue(int i, int dest);
    enqueue_count[i][dest]++;
  endfunction

  function automatic void note_dequeue(int i, int j);
    int slot_read;
    dequeue_count[i][j]++;
    slot_read = dequeue_count[i][j] % XPOINT_DEPTH;
    for (int o = 0; o < SLICE_OUTPUTS; o++) begin
      int other;
      other = plane_output(slice_of(j), o);
      if (other == j) continue;
      if (plane.queue[i][other].size() > 0 && plane.queue[i][other].back().arrival == cycle - 11
          && (enqueue_count[i][other] - 1) % XPOINT_DEPTH == slot_read && plane.queue[i][j].size() > 1) begin
        same_word_events++;
      end
    end
  endfunction

  // BYPASS TRIAL WATCH
  // The new cell of the trial input is sent when the backlog ahead of its head is down to two cells,
  // so that it reaches the queue a fixed number of cycles after the head's stage B
  function automatic void trial_step(logic [PORTS*PORTS-1:0] credit);
    if (!trial_active) return;
    for (int i = 0; i < PORTS; i++) begin
      if (!credit[PORTS * i + trial_output]) continue;
      if (i == trial_input) begin
        if (trial_head_pulse < 0) trial_head_pulse = cycle;
      end else if (trial_countdown > 0) begin
        trial_countdown--;
        if (trial_countdown == 0) directed[trial_input].push(trial_output);
      end
    end
  endfunction

  // CHECKPOINT WATCH
  // A grant whose stage B falls in a checkpoint cycle, of a queue that held cells at the previous
  // checkpoint and has a fresh cell behind them
  function automatic void checkpoint_step(logic [PORTS*PORTS-1:0] credit);
    logic [15:0] stage_b_time;
    stage_b_time = time_start + 16'(cycle - GRANT_TO_CREDIT);
    if (stage_b_time[STALE_SHIFT-1:0] != '1) return;
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        if (credit[PORTS * i + j] && plane.queue[i][j].size() > 1
            && plane.queue[i][j].front().arrival < cycle - GRANT_TO_CREDIT - STALE_AGE
            && plane.queue[i][j].back().arrival > cycle - STALE_AGE / 2) begin
          checkpoint_hits++;
          bench_log::note($sformatf("output %0d dequeued input %0d in a checkpoint cycle with %0d cells queued",
                                    j, i, plane.queue[i][j].size()));
        end
      end
    end
  endfunction

  // CONFIGURATION RING
  function automatic void ring_step();
    ring_cycle++;
    // The nodes drop ring_out_valid at the first edge of the reset, and the last top repeater
    // passes that on one cycle later, so the pin may still carry one flit in the first reset cycle
    if (ring_reset_active && ring_cycle > ring_reset_cycle + 1) begin
      if (ring_out_valid !== 1'b0) begin
        bench_log::error($sformatf("ring_out_valid high (%04h) %0d ring cycles after the ring reset fell", ring_out_data, ring_cycle - ring_reset_cycle));
      end
    end else if (!ring_reset_active) begin
      if (ring_expect.exists(ring_cycle)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_expect[ring_cycle]) begin
          bench_log::error($sformatf("ring cycle %0d: ring_out %b %04h, expected flit %04h", ring_cycle,
                                     ring_out_valid, ring_out_data, ring_expect[ring_cycle]));
        end
        ring_flits_checked++;
        ring_expect.delete(ring_cycle);
      end else if (ring_out_valid !== 1'b0) begin
        bench_log::error($sformatf("ring cycle %0d: ring_out_valid high with no flit due (%04h)", ring_cycle, ring_out_data));
      end
    end
    // The first ring reset may act only at the first edge, so ring_in_ready is judged from the second
    ring_ready_judged = 1;

    // FLIT TAKEN AT THE LAST EDGE
    if (ring_offered) begin
      logic [17:0] flit;
      flit = ring_send[0];
      if (!flit[16]) begin
        void'(ring_send.pop_front());
      end else if (ring_edge_ready === 1'b1) begin
        void'(ring_send.pop_front());
        ring_expect[ring_cycle - 1 + RING_LATENCY] = ring.pass(flit[15:0], ring_offer_cycle);
        ring_open = flit[17];
        if (flit[17]) ring_open_header = flit;
      end else begin
        ring_held_cycles++;
      end
    end

    // A request whose header entered before ring_in_ready fell is lost, so the master sends it
    // again from its header
    if (ring_edge_ready !== 1'b1 && ring_open) begin
      ring_send.push_front(ring_open_header);
      ring_open = 0;
      ring_restarts++;
    end

    // NEXT FLIT
    // During a ring reset the master keeps offering junk: write headers and data for real registers.
    // Once the reset is released it offers the front of its queue and holds it until it is taken.
    ring_offered = 0;
    if (ring_reset_active) begin
      ring_in_valid = ring_noise ? rng.chance(ring_noise_valid) : 1'b0;
      ring_in_data = 16'(rng.next());
      if (rng.chance(500)) begin
        int choice;
        choice = rng.below(1 + 2 * SLICE_OUTPUTS);
        ring_in_data[15:8] = {RING_OP_WRITE, 3'(rng.below(RING_NODES)), 3'b000};
        ring_in_data[7:0] = (choice == 0) ? 8'h00 : (choice <= SLICE_OUTPUTS) ? 8'(8'h0F + choice) : 8'(8'h1F + choice - SLICE_OUTPUTS);
      end
    end else if (ring_send.size() > 0) begin
      ring_in_valid = ring_send[0][16];
      ring_in_data = ring_send[0][15:0];
      ring_offered = 1;
      ring_offer_cycle = cycle;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'(rng.next());
    end
  endfunction

  function automatic void ring_request(logic [1:0] op, int hop, int address, logic [15:0] data, int gap = 0);
    ring_send.push_back({2'b11, op, 3'(hop), 3'b000, 8'(address)});
    for (int n = 0; n < gap; n++) begin
      ring_send.push_back({2'b00, 16'(rng.next())});
    end
    ring_send.push_back({2'b01, data});
  endfunction

  function automatic void ring_write(int hop, int address, int value, int gap = 0);
    ring_request(RING_OP_WRITE, hop, address, 16'(value), gap);
  endfunction

  function automatic void ring_read(int hop, int address, int gap = 0);
    ring_request(RING_OP_READ, hop, address, 16'(rng.next()), gap);
  endfunction

  task automatic ring_idle(int limit = 2000);
    int waited;
    waited = 0;
    while ((ring_send.size() > 0 || ring_expect.num() > 0) && waited < limit) begin
      @(ring_tick);
      waited++;
    end
    if (waited >= limit) begin
      bench_log::error("ring requests still in flight after the wait");
    end
  endtask

  task automatic ring_sent();
    while (ring_send.size() > 0) @(ring_tick);
  endtask

  // Core copies follow a ring write within the transfer window
  task automatic settle_config();
    ring_idle();
    repeat (int'(settings.window) + 20) @(core_tick);
  endtask

  function automatic void random_ring_request();
    int hop;
    int address;
    int choice;
    hop = rng.below(6);
    choice = rng.below(5);
    address = (choice == 0) ? 8'h00 : (choice == 1) ? 8'h10 + rng.below(4) : (choice == 2) ? 8'h20 + rng.below(4) : rng.below(256);
    if (rng.chance(300)) begin
      int value;
      value = int'(rng.next() & 16'hFFFF);
      if (hop >= 1 && address >= 8'h10 && address < 8'h14) value = rng.below(300);
      ring_write(hop, address, value, rng.chance(200) ? rng.below(3) : 0);
    end else begin
      ring_read(hop, address, rng.chance(200) ? rng.below(3) : 0);
    end
  endfunction

  // RESETS
  task automatic core_reset(int length);
    core_rst_n = 1'b0;
    core_reset_active = 1;
    core_reset_cycle = cycle;
    core_resets++;
    plane.core_reset_assert(cycle);
    ing_ready_up = 0;
    egr_ready_up = 0;
    ready_late_reported = 0;
    first_beat_taken = 0;
    for (int j = 0; j < PORTS; j++) begin
      if (egress_beat[j] != 0) cut_cells++;
      pending[j] = 0;
    end
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        enqueue_count[i][j] = 0;
        dequeue_count[i][j] = 0;
      end
    end
    repeat (length) @(core_tick);
    core_rst_n = 1'b1;
    core_reset_active = 0;
    core_release_cycle = cycle;
    plane.core_reset_release(cycle);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(ing_ready_up && egr_ready_up) && waited < CORE_READY_LIMIT + 50) begin
      @(core_tick);
      waited++;
    end
  endtask

  // The reset is released between an edge and the master's next flit, so the master offers its
  // first flit in the first ring cycle after the release.
  task automatic ring_reset(int length, bit request_after);
    @(ring_tick);
    ring_rst_n = 1'b0;
    ring_reset_active = 1;
    ring_reset_cycle = ring_cycle;
    ring_resets++;
    ring.reset_nodes();
    settings.drop_after(cycle + settings.ring_length);
    ring_expect.delete();
    repeat (length - 1) @(ring_tick);
    if (request_after) begin
      ring_send.delete();
      ring_read(2, 8'h10);
      ring_write(1 + rng.below(SLICES), 8'h20 + rng.below(SLICE_OUTPUTS), rng.below(256));
      ring_read(0, 8'h00);
    end
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.125 * 1ns);
    ring_rst_n = 1'b1;
    ring_reset_active = 0;
    ring.release_reset(cycle);
  endtask

  // SETTINGS OF TRAFFIC
  function automatic void traffic(int per_mille);
    permutation_mode = 0;
    for (int i = 0; i < PORTS; i++) begin
      load[i] = per_mille;
      for (int j = 0; j < PORTS; j++) begin
        weight[i][j] = 1;
      end
    end
  endfunction

  function automatic void downstream(int slots, int per_mille);
    for (int j = 0; j < PORTS; j++) begin
      capacity[j] = slots;
      drain[j] = per_mille;
      stalled[j] = 0;
    end
  endfunction

  function automatic void exclude_output(int j);
    for (int i = 0; i < PORTS; i++) begin
      weight[i][j] = 0;
    end
  endfunction

  function automatic void send_cells(int i, int dest, int count);
    for (int n = 0; n < count; n++) begin
      directed[i].push(dest);
    end
  endfunction

  task automatic run(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic run_until(longint target);
    while (cycle < target) @(core_tick);
  endtask

  // A downstream that gains slots returns a credit for each
  function automatic void grow_downstream(int j, int slots);
    if (egr_ready_up && slots > capacity[j]) begin
      pending[j] += slots - capacity[j];
    end
    capacity[j] = slots;
  endfunction

  // Everything accepted leaves, and every credit comes home
  task automatic drain_all(int limit);
    int waited;
    bit busy;
    traffic(0);
    for (int j = 0; j < PORTS; j++) begin
      stalled[j] = 0;
      drain[j] = 1000;
    end
    waited = 0;
    busy = 1;
    while (busy && waited < limit) begin
      @(core_tick);
      waited++;
      busy = plane.queued() > 0;
      for (int i = 0; i < PORTS; i++) begin
        if (directed[i].size() > 0 || beat_left[i] > 0) busy = 1;
      end
    end
    if (busy) begin
      bench_log::error($sformatf("%0d cells still in the plane %0d cycles into the drain", plane.queued(), limit));
    end
    run(30);
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        if (credits[i][j] != XPOINT_DEPTH) begin
          bench_log::error($sformatf("crosspoint (%0d, %0d) holds %0d credits after the drain", i, j, credits[i][j]));
        end
      end
    end
  endtask

  task automatic bring_up();
    repeat (10) @(ring_tick);
    ring_rst_n = 1'b1;
    ring_reset_active = 0;
    ring.release_reset(cycle);
    repeat (3) @(ring_tick);
    @(core_tick);
    core_rst_n = 1'b1;
    core_reset_active = 0;
    core_release_cycle = cycle;
    plane.core_reset_release(cycle);
    wait_ready();
  endtask

  // TESTS
  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    int start_count[PORTS];
    real port_gbps;
    int cells;

    traffic(1000);
    permutation_mode = 1;
    tel_rate = 100;
    ect_rate = 500;
    downstream(16, 300);
    bring_up();
    run(300);
    downstream(16, 1000);
    run(100);
    while (time_start + 16'(cycle + 1) & 16'h3) @(core_tick);
    window_start = cycle;
    foreach (start_count[j]) start_count[j] = beat0_count[j];
    window_cycles = 2400;
    run(int'(window_cycles));
    cells = 0;
    foreach (start_count[j]) cells += beat0_count[j] - start_count[j];
    port_gbps = real'(cells) * real'(CELL_BITS) / (real'(PORTS) * real'(window_cycles) * period_ns);
    $display("FIGURE port_gbps %0.2f", port_gbps);
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(window_start + window_cycles) * period_ns);
  endtask

  task automatic random_phase(int cycles);
    int mode;
    int hot;
    mode = rng.below(3);
    hot = rng.below(PORTS);
    for (int i = 0; i < PORTS; i++) begin
      load[i] = 200 + rng.below(801);
      for (int j = 0; j < PORTS; j++) begin
        weight[i][j] = (mode == 0) ? 1 : (mode == 1) ? ((j == hot) ? 12 : 1) : (rng.chance(300) ? 1 : 0);
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      drain[j] = 150 + rng.below(851);
      stalled[j] = rng.chance(150);
    end
    for (int n = 0; n < cycles / 16; n++) begin
      if (rng.chance(400)) random_ring_request();
      run(16);
      if (rng.chance(30)) begin
        int j;
        j = rng.below(PORTS);
        stalled[j] = !stalled[j];
      end
    end
  endtask

  // Random traffic with every data beat checked also covers the output-loop model's case of a bank
  // read one cycle after the grant.
  task automatic test_random();
    traffic(600);
    tel_rate = 300;
    ect_rate = 500;
    ce_rate = 50;
    ingress_noise = 1;
    egress_noise = 1;
    credit_bursts = 1;
    downstream(8, 800);
    // The plane saturates its counter at 63 below a downstream of 70 slots
    for (int j = 0; j < PORTS; j++) begin
      capacity[j] = 1 + rng.below(24);
    end
    capacity[rng.below(PORTS)] = 70;
    bring_up();
    ring_write(1, 8'h00, 3);
    ring_write(3, 8'h00, 3);
    ring_write(0, 8'h00, 16'h0F0F);
    for (int o = 0; o < SLICE_OUTPUTS; o++) begin
      ring_write(1, 8'h10 + o, 8 * o);
      ring_write(1, 8'h20 + o, 40 + 60 * o);
      ring_write(3, 8'h10 + o, 20);
      ring_write(3, 8'h20 + o, 255);
    end
    // Every queue holds cells at the first checkpoint cycle (the start time is set for this run), and
    // ten phases take the run past the second, so the checkpoint counts of every queue are used
    traffic(1000);
    for (int j = 0; j < PORTS; j++) begin
      stalled[j] = 1;
    end
    run_until(720);
    for (int n = 0; n < 10; n++) begin
      random_phase(1750);
    end
    drain_all(4000);
  endtask

  task automatic test_core_reset();
    int waited;
    traffic(700);
    tel_rate = 300;
    ect_rate = 300;
    ingress_noise = 1;
    egress_noise = 1;
    ready_burst = 1;
    downstream(6, 700);
    exclude_output(5);
    capacity[7] = 4;
    stalled[7] = 1;
    capacity[5] = 2;
    stalled[5] = 1;
    bring_up();
    ring_write(0, 8'h00, 16'h8421);
    send_cells(3, 5, XPOINT_DEPTH + 2);
    run(800);

    // Output 7 full, output 3 two beats into a cell. This is the credit-protocol model's case of egress
    // counters that restart full: after egr_ready rises, output 7 must send nothing until its downstream
    // returns credits. Every input sends a plain cell in the first cycles of ing_ready, which must
    // already be marked as TEL_FORCE says (the model's case of ing_ready before the first capture).
    waited = 0;
    while (!(egr_valid[3] === 1'b1 && egress_beat[3] == 2) && waited < 400) begin
      @(core_tick);
      waited++;
    end
    if (waited >= 400) bench_log::error("output 3 sent no cell to cut");
    ring_read(1, 8'h10);
    ring_write(2, 8'h21, 17);
    ring_read(2, 8'h21);
    core_reset(CORE_RESET_MIN + 4);
    wait_ready();
    if (!first_beat_taken || first_beat_cycle != ing_ready_rise_cycle) begin
      bench_log::error("no beat 0 was sent in the first cycle of ing_ready");
    end
    send_cells(3, 5, XPOINT_DEPTH);
    run(300);
    stalled[5] = 0;
    run(200);
    stalled[7] = 0;
    run(300);

    // Queue (3, 5) holds cells behind an idle output when the reset falls. This is the credit-protocol
    // model's case of a queue that keeps a cell through a core reset: no departure, credit pulse or
    // egress cell may follow for it, and the occupancy outputs read zero.
    stalled[5] = 1;
    send_cells(3, 5, XPOINT_DEPTH - 2);
    run(300);
    traffic(0);
    run(60);
    fork
      core_reset(160);
      begin
        repeat (2) @(ring_tick);
        for (int n = 0; n < 6; n++) begin
          random_ring_request();
        end
      end
    join
    wait_ready();
    send_cells(3, 5, XPOINT_DEPTH);
    run(200);
    stalled[5] = 0;
    traffic(1000);
    exclude_output(5);
    run(500);

    // saturated traffic cut in each phase, so every output is cut after each beat
    traffic(1000);
    downstream(10, 1000);
    for (int cut = 0; cut < 4; cut++) begin
      run(250 + rng.below(8));
      while (((time_start + 16'(cycle)) & 16'h3) != 16'(cut)) @(core_tick);
      core_reset(CORE_RESET_MIN + cut);
      wait_ready();
      if (!first_beat_taken || first_beat_cycle != ing_ready_rise_cycle) begin
        bench_log::error("no beat 0 was sent in the first cycle of ing_ready");
      end
    end
    run(300);
    drain_all(3000);
  endtask

  task automatic test_ring_reset();
    traffic(600);
    tel_rate = 400;
    ect_rate = 500;
    ingress_noise = 1;
    ring_noise = 1;
    downstream(8, 500);
    bring_up();
    ring_write(0, 8'h00, 16'hA5A5);
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 8'h00, 16'h0001);
      for (int o = 0; o < SLICE_OUTPUTS; o++) begin
        ring_write(1 + s, 8'h10 + o, 0);
        ring_write(1 + s, 8'h20 + o, 255);
      end
    end
    settle_config();
    run(600);

    // requests in flight when the reset falls, one in the first cycle after it
    for (int n = 0; n < 6; n++) begin
      ring_read(1 + n % SLICES, 8'h10 + n % SLICE_OUTPUTS);
    end
    repeat (5) @(ring_tick);
    ring_reset(10, 1);
    run(800);
    ring_idle();
    for (int s = 0; s < SLICES; s++) begin
      ring_read(1 + s, 8'h00);
    end
    ring_read(0, 8'h00);
    ring_write(0, 8'h00, 16'hFFFF);
    ring_write(4, 8'h00, 16'h0003);
    ring_idle();
    run(600);

    // reset between a header and its data flit, after which the master sends the write again
    ring_write(2, 8'h00, 16'h0001, 3);
    while (!ring_open) @(ring_tick);
    ring_reset(9, 0);
    ring_read(2, 8'h00);
    ring_read(0, 8'h00);
    run(1200);
    drain_all(3000);
  endtask

  // The first part is the output-loop model's case of a timestamp word written on the rising edge for
  // another queue of the same input: input i's new cell for another output of the slice is written into
  // the slot of o's new head in the cycle of its timestamp read. The bypass trials at the end cover the
  // same-queue case and the model's case of a queue with no bypass.
  task automatic test_r1();
    int sources[4] = '{1, 6, 11, 12};
    int readers[4];
    int writers[4];
    for (int k = 0; k < 4; k++) begin
      readers[k] = plane_output(k, sources[k] % 4);
      writers[k] = plane_output(k, (sources[k] + 3) % 4);
    end
    traffic(0);
    tel_rate = 0;
    ect_rate = 0;
    downstream(16, 1000);
    bring_up();
    ring_write(0, 8'h00, 16'hFFFF);
    settle_config();
    for (int k = 0; k < 4; k++) begin
      send_cells(sources[k], readers[k], XPOINT_DEPTH);
      capacity[readers[k]] = 40;
      drain[readers[k]] = 450;
    end
    // a second input of the same bus and one of another bus compete for each reading output
    for (int k = 0; k < 4; k++) begin
      int neighbour;
      int other;
      neighbour = (sources[k] / 4) * 4 + (sources[k] + 1) % 4;
      other = (sources[k] + 5) % PORTS;
      load[neighbour] = 150;
      load[other] = 150;
      for (int j = 0; j < PORTS; j++) begin
        weight[neighbour][j] = (j == readers[k]) ? 4 : 1;
        weight[other][j] = (j == readers[k]) ? 4 : 1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < PORTS; j++) begin
        weight[sources[k]][j] = 0;
      end
      weight[sources[k]][readers[k]] = 9;
      weight[sources[k]][writers[k]] = 11;
      load[sources[k]] = 1000;
    end
    run(5000);
    bench_log::note($sformatf("%0d grants read a timestamp word that the same input wrote in that cycle (slots counted from reset)", same_word_events));
    if (same_word_events == 0) begin
      bench_log::error("no grant read a timestamp word in the cycle its input wrote it for another output");
    end
    drain_all(3000);

    // Input i sends every frame to an output whose grant phase is its own enqueue phase, so each
    // queue holds one cell when the next one arrives: dequeue and enqueue meet, and the new head
    // takes its age from the bus
    for (int shift = 0; shift < SLICES; shift++) begin
      for (int i = 0; i < PORTS; i++) begin
        int target;
        target = plane_output((i / 4 + shift) % SLICES, (i + 1) % 4);
        load[i] = 1000;
        for (int j = 0; j < PORTS; j++) begin
          weight[i][j] = (j == target) ? 1 : 0;
        end
      end
      run(120);
    end
    drain_all(1000);

    // Bypass trials on every output, with the new cell written in the head's stage B cycle (one-cell queue
    // dequeued and enqueued at once), in its timestamp read cycle (the same-queue timestamp case), in
    // the head-age load cycle just before stage A (empty-queue bypass) and in stage A itself
    traffic(0);
    downstream(16, 1000);
    run(100);
    for (int k = 0; k < 4; k++) begin
      bypass_hits[k] = 0;
    end
    for (int j = 0; j < PORTS; j++) begin
      for (int k = 0; k < 4; k++) begin
        bypass_trial(j, k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      bench_log::note($sformatf("bypass trials with the new cell %0d cycles after the stage B of the head: %0d of %0d met",
                                k, bypass_hits[k], PORTS));
      if (bypass_hits[k] < PORTS / 2) begin
        bench_log::error($sformatf("only %0d bypass trials at offset %0d met the head's grant", bypass_hits[k], k));
      end
    end
    drain_all(1000);
  endtask

  // Eight backlog cells from four inputs, then head X of input a, an older competitor Z of input b,
  // and the new cell Y of input a. Y reaches its queue k cycles after the stage B that grants X, so it
  // enters an empty queue (or one being emptied) and its age comes from the bus. Z must leave first,
  // and the sojourn of Y is exact.
  task automatic bypass_trial(int j, int k);
    int a;
    int b;
    int waited;
    longint new_arrival;
    a = 4 * ((j + k) % 4) + (slice_output(j) + 3 + k) % 4;
    b = (a + 5) % PORTS;
    trial_output = j;
    trial_input = a;
    trial_countdown = 6;
    trial_head_pulse = -1;
    trial_active = 1;
    for (int m = 0; m < 4; m++) begin
      send_cells((a + 2 + 4 * m) % PORTS, j, 2);
    end
    run(12);
    send_cells(a, j, 1);
    run(8);
    send_cells(b, j, 1);
    waited = 0;
    while ((trial_countdown > 0 || directed[a].size() > 0) && waited < 200) begin
      @(core_tick);
      waited++;
    end
    new_arrival = (plane.queue[a][j].size() > 0) ? plane.queue[a][j].back().arrival : -1;
    while (trial_head_pulse < 0 && waited < 200) begin
      @(core_tick);
      waited++;
    end
    trial_active = 0;
    if (waited >= 200) begin
      bench_log::error($sformatf("bypass trial on output %0d did not finish", j));
    end
    if (new_arrival == trial_head_pulse - ELIGIBLE_AFTER - 3 + k) begin
      bypass_hits[k]++;
    end
    run(40);
  endtask

  task automatic test_r2();
    int flow_inputs[4] = '{11, 13, 14, 15};
    int flow_outputs[4] = '{1, 5, 10, 12};
    int first_two;
    int first_nine;
    longint stall_start;
    traffic(0);
    tel_rate = 200;
    ect_rate = 0;
    downstream(0, 1000);
    for (int j = 0; j < PORTS; j++) begin
      stalled[j] = 1;
    end
    capacity[2] = 2;
    capacity[9] = 2;

    // Four inputs keep one backlogged output of each grant phase busy throughout, so that
    // dequeues meet the checkpoint cycles of queues that are not empty
    foreach (flow_outputs[k]) begin
      capacity[flow_outputs[k]] = XPOINT_DEPTH;
      stalled[flow_outputs[k]] = 0;
      drain[flow_outputs[k]] = 700;
      for (int j = 0; j < PORTS; j++) begin
        weight[flow_inputs[k]][j] = (j == flow_outputs[k]) ? 1 : 0;
      end
      load[flow_inputs[k]] = 1000;
    end
    bring_up();
    ring_write(0, 8'h00, 16'hFFFF);
    settle_config();

    // three cells in every other queue, for the checkpoint counts of each queue
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < PORTS; j++) begin
          if (!r2_backlog(i, j)) send_cells(i, j, 1);
        end
      end
    end

    // Inputs 0 to 10 park i more cells behind outputs 6 and 7, which stay stalled to the end, so that
    // their NLB differ and the stale ties exercise the NLB comparison of many pairs of inputs
    for (int i = 0; i <= 10; i++) begin
      send_cells(i, 6, (i < 5) ? i : 5);
      send_cells(i, 7, (i < 5) ? 0 : i - 5);
    end

    // two backlogged inputs for each stalled output
    send_cells(10, 14, XPOINT_DEPTH / 2);
    send_cells(5, 2, XPOINT_DEPTH + 1);
    send_cells(10, 2, XPOINT_DEPTH + 1);
    send_cells(3, 9, XPOINT_DEPTH + 1);
    send_cells(6, 9, XPOINT_DEPTH + 1);
    run(400);
    stall_start = cycle;
    fork
      checkpoint_release(stall_start + STALE_AGE + 100);
    join_none

    // cells of middle ages for output 9, fresh cells shortly before each stall ends
    run_until(stall_start + 30000);
    send_cells(14, 9, 1);
    run_until(stall_start + 39000);
    send_cells(12, 2, 2);
    run_until(stall_start + 40000);
    first_two = heaviest_head(2);
    plane.grant_logging[2] = 1;
    stalled[2] = 0;
    run_until(stall_start + 50000);
    send_cells(15, 9, 1);
    run_until(stall_start + 69000);
    send_cells(13, 9, 2);
    run_until(stall_start + 70000);
    first_nine = heaviest_head(9);
    plane.grant_logging[9] = 1;
    stalled[9] = 0;
    run(600);
    check_stale_order(2, first_two, '{12});
    check_stale_order(9, first_nine, '{13});
    if (checkpoint_hits == 0) begin
      bench_log::error("no queue with cells from before the previous checkpoint was dequeued in a checkpoint cycle");
    end

    // a fresh cell behind the stale ones in every queue
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        send_cells(i, j, 1);
      end
    end
    run(1000);

    // Release one output at a time, so that outputs of one slice grant stale and fresh cells side by side
    for (int j = 0; j < PORTS; j++) begin
      if (j == 2 || j == 9 || j == 6 || j == 7 || j inside {flow_outputs}) continue;
      stalled[j] = 0;
      grow_downstream(j, XPOINT_DEPTH);
      run(60);
    end
    foreach (flow_outputs[k]) begin
      load[flow_inputs[k]] = 0;
    end
    run(300);
    for (int j = 6; j <= 7; j++) begin
      stalled[j] = 0;
      grow_downstream(j, XPOINT_DEPTH);
      run(60);
    end
    drain_all(3000);
  endtask

  // Dequeue in a checkpoint cycle (T mod 2^14 = 2^14 - 1). Outputs 0 and 3 are output 0 of their slices,
  // whose stage B falls in phase 3 like every checkpoint cycle. Their queues hold three cells from before
  // the previous checkpoint, and a fresh cell is put behind them. The outputs start granting shortly before
  // the checkpoint, so one dequeue falls on it while the queue's older count is 0 to 2 after it. The fresh
  // cells must then leave after every stale one, with exact sojourns.
  task automatic checkpoint_release(longint after);
    int early_outputs[3] = '{4, 8, 13};
    longint target;
    target = after;
    while (((time_start + 16'(target)) & 16'(STALE_AGE - 1)) != 16'(STALE_AGE - 1)) target++;
    run_until(target - 3000);
    // ahead of the cells that wait for credits of the stalled outputs 2 and 9
    for (int i = 0; i < PORTS; i++) begin
      directed[i].push_front(0);
      directed[i].push_front(3);
    end

    // Outputs 4, 8 and 13 (one of each other slice output) release their stale cells one at a time before
    // the checkpoint, while only the test at load and the scan mark a head stale. The NLB of the inputs
    // then change slowly, so the order of the stale heads is checked for most pairs. Outputs 11, 14 and 15
    // wait to the end, when the stamps have wrapped and only the checkpoint counts mark the heads.
    foreach (early_outputs[n]) begin
      run_until(target - 1300 + 200 * n);
      stalled[early_outputs[n]] = 0;
      grow_downstream(early_outputs[n], XPOINT_DEPTH);
    end
    run_until(target - 40);
    stalled[0] = 0;
    stalled[3] = 0;
    grow_downstream(0, XPOINT_DEPTH);
    grow_downstream(3, XPOINT_DEPTH);
  endtask

  // The stale head that must go first has the largest NLB, then the lowest input number
  function automatic int heaviest_head(int j);
    int best;
    int best_nlb;
    best = -1;
    best_nlb = -1;
    for (int i = 0; i < PORTS; i++) begin
      if (plane.queue[i][j].size() > 0 && plane.latest_nlb(i, cycle) > best_nlb) begin
        best = i;
        best_nlb = plane.latest_nlb(i, cycle);
      end
    end
    return best;
  endfunction

  function automatic bit r2_backlog(int i, int j);
    return (j == 2 && (i == 5 || i == 10)) || (j == 9 && (i == 3 || i == 6));
  endfunction

  // After a long stall the heaviest stale head goes first, and every stale cell leaves ahead of the fresh ones
  function automatic void check_stale_order(int j, int first_input, int fresh_inputs[1]);
    string order;
    bit fresh_seen;
    int stale_after_fresh;
    order = "";
    fresh_seen = 0;
    stale_after_fresh = 0;
    for (int n = 0; n + 1 < plane.grant_log[j].size(); n += 2) begin
      int source;
      int age;
      source = plane.grant_log[j].at(n);
      age = plane.grant_log[j].at(n + 1);
      if (n < 2 * 40) order = {order, $sformatf(" %0d(%0d)", source, age)};
      if (age < STALE_AGE) fresh_seen = 1;
      else if (fresh_seen) stale_after_fresh++;
    end
    bench_log::note($sformatf("output %0d grants after the stall, input(age):%s", j, order));
    if (plane.grant_log[j].size() == 0 || plane.grant_log[j].at(0) != first_input) begin
      bench_log::error($sformatf("output %0d did not grant input %0d first after the stall", j, first_input));
    end
    if (stale_after_fresh > 0) begin
      bench_log::error($sformatf("output %0d granted %0d stale cells after a fresh one", j, stale_after_fresh));
    end
    for (int n = 0; n + 1 < plane.grant_log[j].size(); n += 2) begin
      if (plane.grant_log[j].at(n) == fresh_inputs[0] && plane.grant_log[j].at(n + 1) < STALE_AGE && n < 4 * XPOINT_DEPTH) begin
        bench_log::error($sformatf("output %0d granted fresh input %0d before the %0d backlogged stale cells",
                                   j, fresh_inputs[0], 2 * XPOINT_DEPTH));
      end
    end
  endfunction

  // Stale ties inside the bus groups. Every input parks two cells in each of the 16 queues behind
  // stalled outputs, so all heads are stale when the stall ends and every input starts with an NLB of
  // 32. The outputs then get one egress credit at a time, in a new random order each round, far enough
  // apart that each grant sees settled NLB. Each grant must go to the stale head with the largest NLB,
  // then the lowest input number, so the NLB compares inside each group meet both ties and differences
  // of one cell as the NLB come down from 32.
  task automatic test_stale_ties();
    int order[$];
    bit filling;
    traffic(0);
    tel_rate = 500;
    ect_rate = 0;
    downstream(0, 1000);
    for (int j = 0; j < PORTS; j++) begin
      stalled[j] = 1;
    end
    bring_up();

    // two cells in every queue, then the stall
    for (int n = 0; n < TIE_CELLS; n++) begin
      for (int j = 0; j < PORTS; j++) begin
        for (int i = 0; i < PORTS; i++) begin
          send_cells(i, (i + j) % PORTS, 1);
        end
      end
    end
    filling = 1;
    while (filling) begin
      @(core_tick);
      filling = 0;
      for (int i = 0; i < PORTS; i++) begin
        if (directed[i].size() > 0 || beat_left[i] > 0) filling = 1;
      end
    end
    run(STALE_SURE_AGE + 100);

    // one credit at a time, each round in a new order
    for (int round = 0; round < TIE_CELLS * PORTS; round++) begin
      order.delete();
      for (int j = 0; j < PORTS; j++) begin
        if (waiting_cells(j) > 0) order.push_back(j);
      end
      for (int n = order.size() - 1; n > 0; n--) begin
        int k;
        int swap;
        k = rng.below(n + 1);
        swap = order[n];
        order[n] = order[k];
        order[k] = swap;
      end
      foreach (order[n]) begin
        grow_downstream(order[n], capacity[order[n]] + 1);
        run(TIE_SPACING);
      end
    end

    // reach: both kinds of tie in every group of every slice
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < BUSES; m++) begin
        bench_log::note($sformatf("slice %0d, inputs %0d to %0d: %0d stale ties on equal NLB and %0d on NLB one or more apart",
                                  s, 4 * m, 4 * m + 3, plane.stale_ties[s][m], plane.stale_nlb_orders[s][m]));
        if (plane.stale_ties[s][m] == 0) begin
          bench_log::error($sformatf("slice %0d decided no stale tie inside inputs %0d to %0d on equal NLB", s, 4 * m, 4 * m + 3));
        end
        if (plane.stale_nlb_orders[s][m] == 0) begin
          bench_log::error($sformatf("slice %0d decided no stale tie inside inputs %0d to %0d on different NLB", s, 4 * m, 4 * m + 3));
        end
      end
    end
    drain_all(3000);
  endtask

  task automatic ecn_settings(int pattern, int writes);
    // pattern selects the outputs that mark, and writes the number of writes to each register
    for (int j = 0; j < PORTS; j++) begin
      int minimum;
      minimum = ((j + pattern) % 2 == 0) ? 0 : 9'h1FF;
      for (int n = writes - 1; n >= 0; n--) begin
        ring_write(1 + slice_of(j), 8'h10 + slice_output(j), (n == 0) ? minimum : rng.below(300));
      end
      for (int n = writes - 1; n >= 0; n--) begin
        ring_write(1 + slice_of(j), 8'h20 + slice_output(j), (n == 0) ? 255 : rng.below(256));
      end
    end
  endtask

  task automatic test_r5();
    traffic(1000);
    tel_rate = 300;
    ect_rate = 600;
    ready_burst = 1;
    downstream(8, 300);
    bring_up();
    run(400);

    // Odd writes, then a core reset long after the last transfer completed, with no write after it. This
    // is the credit-protocol model's deadlock case: ing_ready must rise again and the core must use the
    // ring's values from its first cells on (the first frame is all plain cells).
    ring_write(0, 8'h00, 16'h1234);
    ring_write(0, 8'h00, 16'h0000);
    ring_write(0, 8'h00, 16'hF0F0);
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 8'h00, 16'h0002);
      ring_write(1 + s, 8'h00, 16'h0000);
      ring_write(1 + s, 8'h00, (s % 2 == 0) ? 16'h0001 : 16'h0003);
    end
    ecn_settings(0, 3);
    settle_config();
    run(600);
    core_reset(CORE_RESET_MIN + 2);
    wait_ready();
    run(900);

    // even writes, then a ring reset
    ring_write(0, 8'h00, 16'h0001);
    ring_write(0, 8'h00, 16'h0F0F);
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 8'h00, 16'h0000);
      ring_write(1 + s, 8'h00, (s % 2 == 0) ? 16'h0003 : 16'h0001);
    end
    ecn_settings(1, 2);
    settle_config();
    run(600);
    ring_reset(10, 0);
    run(900);

    // odd writes, then a ring reset
    ring_write(0, 8'h00, 16'hFF00);
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 8'h00, 16'h0001);
    end
    ecn_settings(0, 1);
    settle_config();
    run(600);
    ring_reset(12, 0);
    run(900);

    // even writes, then a core reset
    ring_write(0, 8'h00, 16'h0000);
    ring_write(0, 8'h00, 16'h3C3C);
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 8'h00, 16'h0002);
      ring_write(1 + s, 8'h00, 16'h0003);
    end
    ecn_settings(1, 2);
    settle_config();
    run(600);
    core_reset(CORE_RESET_MIN + 7);
    wait_ready();
    run(900);

    // Minimum-length core reset while a transfer is under way and just after it has completed (the core
    // captured and the ring saw the acknowledge). After the release the core must use the ring's values:
    // TEL_FORCE on the plain cells of the first frame, TEL_EN on their rewrite, and a ring read-back.
    for (int offset = 0; offset < 16; offset += (offset < 6) ? 1 : 2) begin
      ring_write(0, 8'h00, 16'h1111 * (offset + 1));
      ring_write(1 + offset % SLICES, 8'h00, (offset % 2 == 0) ? 16'h0001 : 16'h0003);
      ring_sent();
      repeat (offset) @(ring_tick);
      @(core_tick);
      core_reset(CORE_RESET_MIN);
      wait_ready();
      ring_read(0, 8'h00);
      ring_read(1 + offset % SLICES, 8'h00);
      run(int'(settings.window) + 100);
    end

    // Minimum-length ring reset just after a write started its transfer: after the release the core
    // must use the reset values, and the registers read back as reset
    for (int offset = 0; offset < 4; offset++) begin
      ring_write(0, 8'h00, 16'h0F0F << offset);
      ring_write(1 + offset % SLICES, 8'h00, 16'h0001);
      ring_sent();
      repeat (2 * offset) @(ring_tick);
      ring_reset(RING_RESET_MIN, 0);
      ring_read(0, 8'h00);
      ring_read(1 + offset % SLICES, 8'h00);
      run(int'(settings.window) + 100);
    end

    // ECN with the occupancy changing between frames. Every input sends to output (frame mod 16), so
    // each output takes sixteen cells in one frame and then drains one a frame. Every cell is ECT and
    // the LFSR start is exact, so a mark decided on the occupancy of a neighbouring frame shows.
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 8'h00, 16'h0003);
      for (int o = 0; o < SLICE_OUTPUTS; o++) begin
        ring_write(1 + s, 8'h10 + o, 0);
        ring_write(1 + s, 8'h20 + o, 255);
      end
    end
    settle_config();
    drain_all(3000);
    traffic(1000);
    downstream(8, 1000);
    ect_rate = 1000;
    burst_mode = 1;
    run(3000);
    burst_mode = 0;
    drain_all(3000);
  endtask

  task automatic test_ring();
    int addresses[9] = '{8'h00, 8'h10, 8'h11, 8'h12, 8'h13, 8'h20, 8'h21, 8'h22, 8'h23};
    int unknown[6] = '{8'h01, 8'h0F, 8'h14, 8'h24, 8'h30, 8'hFF};
    traffic(300);
    tel_rate = 500;
    ect_rate = 500;
    downstream(8, 800);
    bring_up();

    // every register of every partition: defaults, write, read back at once
    ring_read(0, 8'h00);
    ring_write(0, 8'h00, int'(rng.next() & 16'hFFFF));
    ring_read(0, 8'h00);
    for (int s = 1; s <= SLICES; s++) begin
      foreach (addresses[a]) begin
        ring_read(s, addresses[a]);
        ring_write(s, addresses[a], int'(rng.next() & 16'hFFFF));
        ring_read(s, addresses[a]);
      end
    end
    ring_idle();
    run(200);

    // unknown addresses read as zero and ignore writes
    for (int s = 0; s <= SLICES; s++) begin
      foreach (unknown[a]) begin
        ring_write(s, unknown[a], 16'hFFFF);
        ring_read(s, unknown[a]);
      end
    end

    // requests that no node serves, pass-through flits and gaps
    for (int hop = 5; hop < 8; hop++) begin
      ring_read(hop, 8'h00);
      ring_write(hop, 8'h10, 16'h0055);
    end
    ring_request(RING_OP_NONE, 0, 8'h00, 16'hBEEF);
    ring_request(RING_OP_DONE, 1, 8'h10, 16'hCAFE);
    ring_request(RING_OP_NONE, 3, 8'h20, 16'h1234, 2);
    ring_write(3, 8'h20, 16'h0042, 3);
    ring_read(3, 8'h20, 1);
    ring_idle();

    // back-to-back writes and reads across partitions
    for (int n = 0; n < 40; n++) begin
      random_ring_request();
    end
    ring_idle();
    for (int s = 0; s <= SLICES; s++) begin
      ring_write(s, 8'h00, (s == 0) ? 16'h00FF : 16'h0003);
    end
    settle_config();
    run(800);
    drain_all(3000);
  endtask

  // Minimum ring resets in mid-traffic with requests under way. After the first release the master
  // offers a threshold write at once, followed by writes for later members of the ring. The second
  // reset falls between a header and its data flit. Every write must show in the read-backs and in
  // the marks and telemetry of the cells that follow.
  task automatic test_ring_ready();
    int marks_before;
    int telemetry_before;
    int exact_before;
    int held_before;
    int restarts_before;
    traffic(700);
    tel_rate = 0;
    ect_rate = 1000;
    ingress_noise = 1;
    ring_noise_valid = 1000;
    downstream(8, 250);
    bring_up();

    // settings that the reset clears: thresholds that never mark, telemetry off, TEL_FORCE set
    ring_write(0, 8'h00, 16'hF0F0);
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 8'h00, 16'h0001);
      for (int o = 0; o < SLICE_OUTPUTS; o++) begin
        ring_write(1 + s, 8'h10 + o, 9'h1FF);
        ring_write(1 + s, 8'h20 + o, 8'hFF);
      end
    end
    settle_config();
    run(400);
    if (plane.marks_seen != 0) begin
      bench_log::error($sformatf("%0d cells marked with every ECN_MIN above the largest occupancy", plane.marks_seen));
    end

    // ECN_MIN of output 9 first, then slice 3 and TEL_FORCE, all queued while the reset is low
    for (int n = 0; n < SLICES; n++) begin
      ring_read(1 + n, 8'h10 + n);
    end
    repeat (3) @(ring_tick);
    fork
      ring_reset(RING_RESET_MIN, 0);
      begin
        repeat (2) @(ring_tick);
        ring_send.delete();
        held_before = ring_held_cycles;
        ring_write(2, 8'h12, 0);
        ring_write(2, 8'h22, 255);
        ring_write(2, 8'h00, 16'h0003);
        for (int o = 0; o < SLICE_OUTPUTS; o++) begin
          ring_write(4, 8'h10 + o, 6 * o);
          ring_write(4, 8'h20 + o, 160 + 30 * o);
        end
        ring_write(4, 8'h00, 16'h0003);
        ring_write(0, 8'h00, 16'h00FF);
        ring_read(2, 8'h12);
        ring_read(2, 8'h22);
        ring_read(2, 8'h00);
        for (int o = 0; o < SLICE_OUTPUTS; o++) begin
          ring_read(4, 8'h10 + o);
          ring_read(4, 8'h20 + o);
        end
        ring_read(4, 8'h00);
        ring_read(0, 8'h00);
      end
    join
    ring_idle();
    if (ring_held_cycles - held_before != 2) begin
      bench_log::error($sformatf("the first write after the release waited %0d ring cycles for ring_in_ready, not 2",
                                 ring_held_cycles - held_before));
    end
    marks_before = plane.ecn_marked[9] + plane.ecn_marked[3] + plane.ecn_marked[15];
    exact_before = plane.ecn_cells[9] + plane.ecn_cells[3] + plane.ecn_cells[15];
    telemetry_before = plane.telemetry_checked;
    run(int'(settings.window) + 1500);
    if (plane.ecn_marked[9] + plane.ecn_marked[3] + plane.ecn_marked[15] == marks_before
        || plane.ecn_cells[9] + plane.ecn_cells[3] + plane.ecn_cells[15] - exact_before < 100) begin
      bench_log::error("outputs 3, 9 and 15 marked no cell, or too few cells were checked exactly, after the writes");
    end
    if (plane.telemetry_checked - telemetry_before < 100) begin
      bench_log::error("too few telemetry cells followed the TEL_FORCE write");
    end

    // a write to ECN_MIN of output 4 whose header has entered when the reset falls
    ring_write(1, 8'h11, 0, 3);
    ring_write(1, 8'h21, 255);
    ring_write(1, 8'h00, 16'h0003);
    ring_read(1, 8'h11);
    ring_read(1, 8'h21);
    ring_read(1, 8'h00);
    while (!ring_open) @(ring_tick);
    restarts_before = ring_restarts;
    ring_reset(RING_RESET_MIN, 0);
    ring_idle();
    if (ring_restarts - restarts_before != 1) begin
      bench_log::error("the master did not send the half-sent write again from its header");
    end
    marks_before = plane.ecn_marked[4];
    exact_before = plane.ecn_cells[4];
    run(int'(settings.window) + 1500);
    if (plane.ecn_marked[4] == marks_before || plane.ecn_cells[4] - exact_before < 40) begin
      bench_log::error("output 4 marked no cell, or too few were checked exactly, after the restarted write");
    end
    drain_all(3000);
  endtask

  // STAGGERED RELEASE
  // A core reset that slice 1's synchronizer leaves one core cycle after the pin and the other
  // partitions, as an asynchronous release close to a clock edge can. The bench cannot reach into
  // the plane, so it asks for the late release with hold_slice1_release, and the module of
  // tests/staggered_release_hold.sv, compiled as a second top, holds the synchronizer clear.
  task automatic staggered_reset(int length);
    hold_slice1_release = 1;
    core_reset(length);
    hold_slice1_release = 0;
  endtask

  // Cycles from the release to the first sample of egr_ready high
  task automatic egress_ready_delay(output longint delay);
    while (egr_ready !== 1'b1 && cycle - core_release_cycle <= CORE_READY_LIMIT) @(core_tick);
    delay = cycle - core_release_cycle;
  endtask

  // Slice 1 leaves core reset one cycle late, so the pin egr_ready rises with it and slice 0 is out of
  // reset one cycle before. Output 0's downstream pulses egr_credit[0] once, in the last cycle before
  // egr_ready rises, and never again. The plane must ignore that pulse, so the cell of input 0 for
  // output 0 waits, and the bench's egress credit checks report a cell that leaves.
  task automatic test_staggered_release();
    longint plain_delay;
    longint ready_delay;
    int waited;
    traffic(0);
    downstream(0, 1000);
    bring_up();
    ring_write(0, 8'h00, 16'hFFFF);
    for (int s = 0; s < SLICES; s++) begin
      ring_write(1 + s, 8'h00, 16'h0001);
    end
    settle_config();
    run(100);

    // a plain release, then a staggered one, which shows the cycle of the egr_ready rise
    core_reset(CORE_RESET_MIN);
    egress_ready_delay(plain_delay);
    wait_ready();
    run(100);
    staggered_reset(CORE_RESET_MIN);
    egress_ready_delay(ready_delay);
    bench_log::note($sformatf("egr_ready rose %0d cycles after a plain release and %0d after one with slice 1 late",
                              plain_delay, ready_delay));
    if (ready_delay != plain_delay + 1) begin
      bench_log::error($sformatf({"slice 1's late release did not hold egr_ready for one more cycle (%0d cycles, %0d after a plain release), ",
                                  "check that the hold module staggered_release_hold runs as a second top"},
                                 ready_delay, plain_delay));
    end
    wait_ready();
    run(100);

    // again, with the early pulse
    staggered_reset(CORE_RESET_MIN);
    run_until(core_release_cycle + ready_delay - 1);
    if (egr_ready !== 1'b0) begin
      bench_log::error($sformatf("egr_ready is %b %0d cycles after the release, before the cycle of its rise",
                                 egr_ready, cycle - core_release_cycle));
    end
    egr_credit[0] = 1'b1;
    @(core_tick);
    if (egr_ready !== 1'b1) begin
      bench_log::error($sformatf("egr_ready did not rise %0d cycles after the release as before, so the pulse missed its cycle",
                                 ready_delay));
    end

    // one cell for output 0, which has no credit
    send_cells(0, 0, 1);
    wait_ready();
    waited = 0;
    while (!first_beat_taken && waited < CORE_READY_LIMIT) begin
      @(core_tick);
      waited++;
    end
    if (!first_beat_taken) begin
      bench_log::error("input 0 sent no cell after the release");
    end
    run(EARLY_CREDIT_WAIT);
    if (waiting_cells(0) != 1) begin
      bench_log::error($sformatf("the cell of input 0 left for output 0 within %0d cycles with no credit since egr_ready rose",
                                 EARLY_CREDIT_WAIT));
    end

    // a credit with egr_ready high lets it leave
    grow_downstream(0, 1);
    drain_all(1000);
  endtask

  // LATE RING RELEASE
  // The partitions synchronize ring_rst_n on their own, so slice 1 may leave a ring reset one ring edge
  // after the others, and its ring side then asks for its reload one ring cycle later. ing_ready must
  // wait for every partition's reload, so after a core reset whose reload waits for the ring release,
  // it must rise at least one ring cycle later than after a plain ring release. The bench asks for the
  // late edge with hold_slice1_ring_release, and the module of tests/staggered_release_hold.sv, compiled
  // as a second top, holds the synchronizer clear; ring_ready_timing then checks that ring_in_ready rose
  // one edge late, which shows that the hold acted.
  task automatic reset_over_ring_release(bit late, output longint delay);
    longint ring_release_cycle;
    @(ring_tick);
    hold_slice1_ring_release = late;
    fork
      core_reset(CORE_RESET_MIN);
      begin
        repeat (2) @(core_tick);
        ring_reset(RING_RESET_MIN + 2, 0);
      end
    join
    ring_release_cycle = cycle;
    if (core_reset_active || ing_ready_up) begin
      bench_log::error("the core reset did not end before the ring reset, or ing_ready rose before the ring release");
    end
    while (!ing_ready_up && cycle - ring_release_cycle <= CORE_READY_LIMIT) @(core_tick);
    delay = ing_ready_rise_cycle - ring_release_cycle;
    wait_ready();
    repeat (4) @(ring_tick);
    hold_slice1_ring_release = 0;
  endtask

  task automatic test_late_ring_release();
    longint plain_delay;
    longint late_delay;
    traffic(300);
    downstream(6, 800);
    ready_burst = 1;
    bring_up();
    run(300);

    reset_over_ring_release(0, plain_delay);
    run(300);
    reset_over_ring_release(1, late_delay);
    bench_log::note($sformatf("ing_ready rose %0d cycles after a plain ring release and %0d after one with slice 1 one ring edge late",
                              plain_delay, late_delay));
    if (late_delay < plain_delay + settings.ring_length) begin
      bench_log::error($sformatf({"ing_ready rose %0d cycles after the ring release with slice 1's ring synchronizer one edge late, ",
                                  "%0d after a plain release: it did not wait the %0d core cycles of slice 1's later reload"},
                                 late_delay, plain_delay, settings.ring_length));
    end
    run(300);
    drain_all(2000);
  endtask

  // START
  initial begin
    period_ns = 1.0;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_output = -1;
    void'($value$plusargs("trace=%d", trace_output));

    bench_log::clear();
    rng = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name.getc(0)));
    settings = new(longint'(RING_PERIOD_NS / period_ns));
    ring = new(settings);
    plane = new(settings);
    cycle = 0;
    ring_cycle = 0;
    time_start = 16'(rng.next());
    core_reset_active = 1;
    core_outputs_judged = 0;
    core_reset_cycle = 1;
    core_release_cycle = 1 << 30;
    ing_ready_up = 0;
    egr_ready_up = 0;
    ing_ready_rise_cycle = -1;
    core_resets = 0;
    ready_late_reported = 0;
    permutation_mode = 0;
    tel_rate = 0;
    ect_rate = 0;
    ce_rate = 0;
    ingress_noise = 0;
    egress_noise = 0;
    credit_bursts = 0;
    egr_ready_last = 0;
    idle_holds = 0;
    ready_burst = 0;
    burst_mode = 0;
    trial_active = 0;
    checkpoint_hits = 0;
    cells_sent = 0;
    garbage_cells = 0;
    first_beat_taken = 0;
    first_beat_cycle = -1;
    cut_cells = 0;
    ring_reset_active = 1;
    ring_reset_cycle = 1;
    ring_noise = 1;
    ring_noise_valid = 500;
    ring_resets = 0;
    ring_flits_checked = 0;
    ring_offered = 0;
    ring_offer_cycle = 0;
    ring_open = 0;
    ring_open_header = '0;
    ring_restarts = 0;
    ring_held_cycles = 0;
    ring_ready_judged = 0;
    same_word_events = 0;
    for (int i = 0; i < PORTS; i++) begin
      load[i] = 0;
      beat_left[i] = 0;
      sequence_number[i] = 0;
      permutation[i] = i;
      directed[i] = new;
      for (int j = 0; j < PORTS; j++) begin
        credits[i][j] = 0;
        weight[i][j] = 1;
        enqueue_count[i][j] = 0;
        dequeue_count[i][j] = 0;
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      capacity[j] = 8;
      buffered[j] = 0;
      drain[j] = 1000;
      stalled[j] = 0;
      pending[j] = 0;
      pulsed_last[j] = 0;
      pulses_epoch[j] = 0;
      cells_epoch[j] = 0;
      egress_beat[j] = 0;
      beat0_count[j] = 0;
    end
    ring_send.delete();
    ring_expect.delete();

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    time_now = time_start;
    ing_valid = '0;
    ing_data = '0;
    egr_credit = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    case (test_name)
      "workload":   cycle_limit = 6000;
      "r2":         cycle_limit = 79000;
      "r5":         cycle_limit = 30000;
      "stale_ties": cycle_limit = 32000;
      "random":     cycle_limit = 26000;
      "staggered_release": cycle_limit = 3000;
      "late_ring_release": cycle_limit = 4000;
      default:      cycle_limit = 20000;
    endcase
    // r5 lasts more than one checkpoint epoch: start it so that two checkpoint cycles fall in its saturated traffic
    if (test_name == "r5") begin
      time_start = 16'(3 * (1 << STALE_SHIFT) - 1 - 600);
    end
    if (test_name == "random") begin
      time_start = 16'((seed % 4) * (1 << STALE_SHIFT) - 1 - 700);
    end
    begin
      int start_value;
      if ($value$plusargs("time_start=%d", start_value)) time_start = 16'(start_value);
    end
    time_now = time_start;
    $display("RUN test=%s seed=%0d period_ns=%0.3f time_start=%04h", test_name, seed, period_ns, time_start);

    fork
      core_clock();
      ring_clock();
      core_process();
      ring_process();
    join_none

    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "r1":         test_r1();
      "r2":         test_r2();
      "r5":         test_r5();
      "stale_ties": test_stale_ties();
      "ring":       test_ring();
      "ring_ready": test_ring_ready();
      "staggered_release": test_staggered_release();
      "late_ring_release": test_late_ring_release();
      default:      bench_log::error($sformatf("unknown test %s", test_name));
    endcase
    ring_idle();
    finish_run();
  end

endmodule
