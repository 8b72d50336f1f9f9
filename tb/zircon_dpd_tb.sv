// Zircon-DPD top-level testbench

module zircon_dpd_tb;

  // Sizes
  localparam int SAMPLES = 2048;
  localparam int BEATS = 512;
  localparam int BINS = 16;
  localparam int COEFS = 24;
  localparam int MEASUREMENTS = 25;
  localparam int WORDS_MAX = 512;
  localparam int PERIODS_MAX = 4096;
  localparam int NO_STOP = 31;
  localparam int TIMEOUT_CYCLES = 8192;

  // Bench timing
  localparam int GATE_BEAT = 50;
  localparam int EARLY_BEAT = 200;
  localparam int AXI_WAIT_LIMIT = 20000;
  localparam int MISMATCH_LIMIT = 12;
  localparam int EVENT_SLACK = 32;

  // Register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] CONFIG0 = 16'h0008;
  localparam logic [15:0] CONFIG1 = 16'h000C;
  localparam logic [15:0] CONFIG2 = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] IRQ_STATUS = 16'h0018;
  localparam logic [15:0] CORR_CYCLES = 16'h001C;
  localparam logic [15:0] BIN_INDEX = 16'h0040;

  // IRQ_STATUS bits
  localparam logic [31:0] DONE = 32'h01;
  localparam logic [31:0] ERROR = 32'h02;
  localparam logic [31:0] REPEAT = 32'h04;
  localparam logic [31:0] OVERFLOW = 32'h08;
  localparam logic [31:0] PERIOD = 32'h10;
  localparam logic [31:0] OBS_RESET = 32'h20;
  localparam logic [31:0] TIMEOUT = 32'h40;
  localparam logic [31:0] TX_RESET = 32'h80;

  // AXI responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int ABORTED = -1;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic obs_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  // Observation input
  logic [127:0] obs_data = '0;
  logic obs_valid = 1'b0;
  logic obs_marker = 1'b0;

  // Coefficient port
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [4:0] coef_index;
  logic [35:0] coef_data;

  // Register port
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;

  // Test port
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  zircon_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .obs_clk       (obs_clk),
    .obs_rst_n     (obs_rst_n),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .obs_marker    (obs_marker),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.88889;
  int failures = 0;

  // Clock periods and edge times in ps
  longint core_period_ps = 889;
  longint obs_period_ps = 2000;
  longint tx_period_ps = 1333;
  longint core_last_rise_ps = -1;
  longint core_next_rise_ps = -1;
  longint axi_last_rise_ps = -1;
  longint obs_last_rise_ps = -1;
  longint obs_next_rise_ps = -1;
  longint tx_last_rise_ps = -1;
  longint tx_next_rise_ps = -1;
  int core_cycle = 0;

  // Scenario files
  logic [31:0] sine_words [SAMPLES];
  logic [63:0] twiddle_words [256];
  logic [31:0] plant_words [820];
  logic [47:0] register_words [60];
  logic [40:0] port_words [WORDS_MAX];
  logic [35:0] coef_words [COEFS];
  logic [63:0] jacobian_words [MEASUREMENTS * BINS];
  logic [63:0] record_words [SAMPLES];
  logic [63:0] spur_words [16];
  logic [31:0] meta_words [4];
  int port_count = 0;
  int bin_count = 0;
  int avg_log2 = 0;
  int iterations = 0;
  int stop_measurement = NO_STOP;
  int perturb_log2 = 0;

  // Plant state
  bit plant_running = 1'b0;
  longint tone_amplitude = 0;
  int tone1 = 0;
  int tone2 = 0;
  int spur_shift = 0;
  int spur_frequency [BINS];
  longint spur_re [BINS];
  longint spur_im [BINS];
  longint matrix_re [BINS][COEFS];
  longint matrix_im [BINS][COEFS];
  longint amplitude_re [BINS];
  longint amplitude_im [BINS];
  longint plant_coef_re [COEFS] = '{default: 0};
  longint plant_coef_im [COEFS] = '{default: 0};
  int main_i [SAMPLES];
  int main_q [SAMPLES];
  logic [31:0] period_samples [SAMPLES];
  longint cached_re [BINS];
  longint cached_im [BINS];
  bit cache_valid = 1'b0;
  int period_count = 0;
  int period_beat = 0;
  int marker_cycle [PERIODS_MAX] = '{default: 0};
  bit markers_off = 1'b0;
  int early_marker_period = -1;
  int missing_marker_period = -1;
  int idle_percent = 0;

  // Coefficient sink state
  logic [40:0] expected_words [WORDS_MAX];
  int expected_count = 0;
  int sink_index = 0;
  int accept_cycle [WORDS_MAX] = '{default: 0};
  bit offer_pending = 1'b0;
  logic [40:0] offer_word = '0;
  bit coef_armed = 1'b0;
  bit coef_blocked = 1'b0;
  int tx_reset_low_edges = 0;
  int tx_reset_high_edges = 0;
  int tx_core_low_edges = 0;
  int tx_core_high_edges = 0;
  bit ready_random = 1'b0;
  int hold_index = -1;
  int gate_index = -1;
  int gate_period = -1;
  int markers_off_index = -1;
  bit resend_allowed = 1'b0;
  int resend_count = 0;
  int coef_valid_edges = 0;

  // Register port state
  bit axi_lock = 1'b0;
  bit axi_armed = 1'b0;
  bit axi_blocked = 1'b0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  int write_addresses = 0;
  int write_data = 0;
  int read_addresses = 0;
  bit response_held = 1'b0;
  logic [1:0] held_bresp = '0;
  bit read_held = 1'b0;
  logic [33:0] held_read = '0;
  bit axi_random_ready = 1'b0;
  bit axi_request_started = 1'b0;
  int axi_latency = 0;
  logic [31:0] forked_data = '0;
  int forked_response = 0;
  bit forked_done = 1'b0;

  // Pseudo-random numbers
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % int'(limit));
  endfunction

  function automatic bit random_bit();
    int unsigned word;
    word = random_word();
    return word[9];
  endfunction

  // Report helpers
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void progress(input string text);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  function automatic void fail(input string reason);
    failures++;
    $display("[%10.3f us] BENCH FAIL %s: %s", $realtime / 1000.0, test_name, reason);
    if (failures >= 40) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void fatal(input string reason);
    $display("[%10.3f us] BENCH FAIL %s: %s", $realtime / 1000.0, test_name, reason);
    $finish;
  endfunction

  // Run options
  initial begin : options
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    end
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    core_period_ps = longint'(period_ns * 1000.0 + 0.5);
  end

  // Core and AXI clocks from one process so that every AXI edge is a core edge
  initial begin : core_axi_clock
    longint high_ps;
    longint low_ps;
    #0.3;
    forever begin
      high_ps = core_period_ps / 2;
      low_ps = core_period_ps - high_ps;
      core_next_rise_ps = now_ps() + core_period_ps;
      core_last_rise_ps = now_ps();
      if (!axi_clk) begin
        axi_last_rise_ps = now_ps();
      end
      core_cycle++;
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  // Observation clock, period changed by the overflow case
  initial begin : obs_clock
    longint high_ps;
    #0.71;
    forever begin
      high_ps = obs_period_ps / 2;
      obs_next_rise_ps = now_ps() + obs_period_ps;
      obs_last_rise_ps = now_ps();
      obs_clk = 1'b1;
      #(high_ps / 1000.0);
      obs_clk = 1'b0;
      #((obs_period_ps - high_ps) / 1000.0);
    end
  end

  // Transmit clock
  initial begin : tx_clock
    longint high_ps;
    tx_period_ps = 1333;
    #0.47;
    forever begin
      high_ps = tx_period_ps / 2;
      tx_next_rise_ps = now_ps() + tx_period_ps;
      tx_last_rise_ps = now_ps();
      tx_clk = 1'b1;
      #(high_ps / 1000.0);
      tx_clk = 1'b0;
      #((tx_period_ps - high_ps) / 1000.0);
    end
  end

  // Resets change off every rising edge so that the edge counts below are exact
  function automatic bit on_an_edge();
    longint now;
    now = now_ps();
    return now == core_last_rise_ps || now == core_next_rise_ps || now == obs_last_rise_ps || now == obs_next_rise_ps
        || now == tx_last_rise_ps || now == tx_next_rise_ps;
  endfunction

  task automatic avoid_edges();
    while (on_an_edge()) begin
      #0.001;
    end
  endtask

  task automatic pulse_resets(input bit core, input bit axi, input bit obs, input bit tx, input real length_ns);
    avoid_edges();
    if (core) core_rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    if (obs) obs_rst_n = 1'b0;
    if (tx) tx_rst_n = 1'b0;
    #(length_ns);
    avoid_edges();
    if (core) core_rst_n = 1'b1;
    if (axi) axi_rst_n = 1'b1;
    if (obs) obs_rst_n = 1'b1;
    if (tx) tx_rst_n = 1'b1;
  endtask

  // A port is blocked from the fourth edge after its reset asserts through the fourth edge after it releases,
  // because the logic sees a reset within three edges and leaves it on the fourth. The function returns
  // {blocked, low edges, high edges} after this edge, since Verilator loses inout arguments of a function.
  function automatic logic [64:0] window_step(input logic reset_n, input int low_edges, input int high_edges);
    int low;
    int high;
    bit blocked;
    low = low_edges;
    high = high_edges;
    if (!reset_n) begin
      if (high > 0) begin
        low = 0;
      end
      high = 0;
      if (low < 1000) begin
        low++;
      end
      blocked = low >= 4;
    end else begin
      if (high < 1000) begin
        high++;
      end
      blocked = low >= 4 && high <= 4;
    end
    return {blocked, low, high};
  endfunction

  // Register port monitor
  always @(posedge axi_clk) begin : axi_monitor
    {axi_blocked, axi_low_edges, axi_high_edges} = window_step(axi_rst_n, axi_low_edges, axi_high_edges);
    if (axi_blocked) begin
      axi_armed = 1'b1;
      axi_quiet_in_reset: assert (!(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq))
        else fail($sformatf("register port active while in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                            s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      write_addresses = 0;
      write_data = 0;
      read_addresses = 0;
      response_held = 1'b0;
      read_held = 1'b0;
    end else if (axi_armed && axi_rst_n) begin
      // Check held responses
      if (response_held && (!s_axi_bvalid || s_axi_bresp != held_bresp)) begin
        fail("write response changed before it was taken");
      end
      if (read_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held_read)) begin
        fail("read response changed before it was taken");
      end

      // Match responses with requests
      if (s_axi_bvalid && s_axi_bready) begin
        if (write_addresses == 0 || write_data == 0) begin
          fail("write response with no write outstanding");
        end else begin
          write_addresses--;
          write_data--;
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (read_addresses == 0) begin
          fail("read response with no read outstanding");
        end else begin
          read_addresses--;
        end
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_addresses++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_addresses++;
      end
      response_held = s_axi_bvalid && !s_axi_bready;
      held_bresp = s_axi_bresp;
      read_held = s_axi_rvalid && !s_axi_rready;
      held_read = {s_axi_rresp, s_axi_rdata};
    end else begin
      response_held = 1'b0;
      read_held = 1'b0;
    end
  end

  // Coefficient port monitor and sink
  always @(posedge tx_clk) begin : coefficient_monitor
    bit blocked_by_tx;
    bit blocked_by_core;
    {blocked_by_tx, tx_reset_low_edges, tx_reset_high_edges} = window_step(tx_rst_n, tx_reset_low_edges, tx_reset_high_edges);
    {blocked_by_core, tx_core_low_edges, tx_core_high_edges} = window_step(core_rst_n, tx_core_low_edges, tx_core_high_edges);
    coef_blocked = blocked_by_tx || blocked_by_core;
    if (coef_blocked) begin
      coef_armed = 1'b1;
      coef_quiet_in_reset: assert (!coef_valid)
        else fail($sformatf("coef_valid high while the port is in reset (tx_rst_n %b, core_rst_n %b)", tx_rst_n, core_rst_n));
      sink_index = 0;
      offer_pending = 1'b0;
      resend_count = 0;
    end else if (coef_armed) begin
      if (coef_valid) begin
        coef_valid_edges++;
      end

      // Hold the offered word until it is taken
      if (offer_pending && tx_rst_n && core_rst_n) begin
        if (!coef_valid) begin
          fail($sformatf("coef_valid fell without a transfer while word %0d waited", sink_index));
        end else if ({coef_index, coef_data} != offer_word) begin
          fail($sformatf("offered word changed from 0x%011h to 0x%011h while coef_ready was low", offer_word, {coef_index, coef_data}));
        end
      end

      if (coef_valid && coef_ready) begin
        accept_word({coef_index, coef_data});
      end
      offer_pending = coef_valid && !coef_ready;
      offer_word = {coef_index, coef_data};
    end
  end

  function automatic void accept_word(input logic [40:0] word);
    int index;
    index = int'(word[40:36]);

    // Apply the word to the plant
    if (index < COEFS) begin
      plant_coef_re[index] = longint'($signed(word[35:18]));
      plant_coef_im[index] = longint'($signed(word[17:0]));
    end

    // Take a resend of zero coefficients after resets together
    if (resend_allowed && sink_index == 0 && index == resend_count && word[35:0] == '0) begin
      resend_count++;
      if (resend_count == COEFS) begin
        resend_count = 0;
        progress("24 zero coefficients were resent after the resets");
      end
      return;
    end

    // Compare with the expected sequence
    if (sink_index >= expected_count) begin
      fail($sformatf("coefficient word 0x%011h after the %0d expected words", word, expected_count));
    end else if (word != expected_words[sink_index]) begin
      fail($sformatf("coefficient word %0d is 0x%011h, expected 0x%011h", sink_index, word, expected_words[sink_index]));
    end
    if (sink_index < WORDS_MAX) begin
      accept_cycle[sink_index] = core_cycle;
    end
    if (sink_index == gate_index) begin
      gate_period = period_count - 1;
      gate_index = -1;
    end
    if (sink_index == markers_off_index) begin
      markers_off = 1'b1;
      markers_off_index = -1;
      progress($sformatf("markers stop after word %0d", sink_index));
    end
    sink_index++;
  endfunction

  // Drive coef_ready after each edge
  function automatic logic ready_choice();
    if (hold_index >= 0 && sink_index == hold_index) begin
      return 1'b0;
    end
    if (gate_index >= 0 && sink_index == gate_index) begin
      return offer_pending && period_beat >= GATE_BEAT && period_beat < GATE_BEAT + 64;
    end
    if (ready_random) begin
      return random_bit();
    end
    return 1'b1;
  endfunction

  initial begin : ready_driver
    forever begin
      @(negedge tx_clk);
      coef_ready = ready_choice();
    end
  end

  // Plant arithmetic
  function automatic longint table_cos(input int phase);
    return longint'($signed(sine_words[phase & (SAMPLES - 1)][15:0]));
  endfunction

  function automatic longint table_sin(input int phase);
    return longint'($signed(sine_words[phase & (SAMPLES - 1)][31:16]));
  endfunction

  function automatic void update_amplitudes();
    longint sum_re;
    longint sum_im;
    for (int k = 0; k < BINS; k++) begin
      sum_re = 0;
      sum_im = 0;
      for (int j = 0; j < COEFS; j++) begin
        sum_re += matrix_re[k][j] * plant_coef_re[j] - matrix_im[k][j] * plant_coef_im[j];
        sum_im += matrix_re[k][j] * plant_coef_im[j] + matrix_im[k][j] * plant_coef_re[j];
      end
      amplitude_re[k] = spur_re[k] + (sum_re >>> spur_shift);
      amplitude_im[k] = spur_im[k] + (sum_im >>> spur_shift);
    end
  endfunction

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] plant_sample(input int n);
    longint sum_i;
    longint sum_q;
    longint c;
    longint s;
    int phase;
    sum_i = main_i[n];
    sum_q = main_q[n];
    for (int k = 0; k < BINS; k++) begin
      phase = spur_frequency[k] * n;
      c = table_cos(phase);
      s = table_sin(phase);
      sum_i += (amplitude_re[k] * c - amplitude_im[k] * s) >>> 15;
      sum_q += (amplitude_re[k] * s + amplitude_im[k] * c) >>> 15;
    end
    return {saturate16(sum_q), saturate16(sum_i)};
  endfunction

  // Recompute the period only when the spur amplitudes move
  function automatic void update_period();
    bit same;
    update_amplitudes();
    same = cache_valid;
    for (int k = 0; k < BINS; k++) begin
      if (amplitude_re[k] != cached_re[k] || amplitude_im[k] != cached_im[k]) begin
        same = 1'b0;
      end
      cached_re[k] = amplitude_re[k];
      cached_im[k] = amplitude_im[k];
    end
    if (!same) begin
      for (int n = 0; n < SAMPLES; n++) begin
        period_samples[n] = plant_sample(n);
      end
    end
    cache_valid = 1'b1;
  endfunction

  // Emit one beat after each observation edge
  function automatic void emit_beat();
    logic [127:0] data;
    logic marker;
    if (!plant_running) begin
      obs_valid = 1'b0;
      obs_marker = 1'b0;
      return;
    end

    // Idle beats carry noise and a random marker that must be ignored
    if (idle_percent > 0 && random_below(100) < idle_percent) begin
      obs_valid = 1'b0;
      obs_marker = random_bit();
      obs_data = {random_word(), random_word(), random_word(), random_word()};
      return;
    end

    if (period_beat == 0) begin
      update_period();
      if (period_count < PERIODS_MAX) begin
        marker_cycle[period_count] = core_cycle;
      end
      period_count++;
    end
    for (int j = 0; j < 4; j++) begin
      data[32 * j +: 32] = period_samples[4 * period_beat + j];
    end
    marker = period_beat == 0 && !markers_off && period_count - 1 != missing_marker_period;
    if (period_beat == EARLY_BEAT && period_count - 1 == early_marker_period) begin
      marker = 1'b1;
    end
    obs_data = data;
    obs_valid = 1'b1;
    obs_marker = marker;
    period_beat++;
    if (period_beat == BEATS) begin
      period_beat = 0;
    end
  endfunction

  initial begin : plant
    forever begin
      @(negedge obs_clk);
      emit_beat();
    end
  end

  // Scenario loading
  task automatic load_common();
    $readmemh("tests/cases/sine.hex", sine_words);
    $readmemh("tests/cases/twiddle.hex", twiddle_words);
  endtask

  task automatic load_scenario(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < WORDS_MAX; i++) begin
      port_words[i] = '1;
    end
    $readmemh({folder, "plant.hex"}, plant_words);
    $readmemh({folder, "regs.hex"}, register_words);
    $readmemh({folder, "port.hex"}, port_words);
    $readmemh({folder, "coefs.hex"}, coef_words);
    $readmemh({folder, "jacobian.hex"}, jacobian_words);
    $readmemh({folder, "record.hex"}, record_words);
    $readmemh({folder, "meta.hex"}, meta_words);
    bin_count = int'(meta_words[0]);
    avg_log2 = int'(meta_words[1]);
    iterations = int'(meta_words[2]);
    stop_measurement = int'(meta_words[3]);
    $readmemh({folder, "spur.hex"}, spur_words, 0, iterations);
    port_count = 0;
    while (port_count < WORDS_MAX && port_words[port_count] != '1) begin
      port_count++;
    end

    // Plant parameters
    tone1 = int'(plant_words[0]);
    tone2 = int'(plant_words[1]);
    tone_amplitude = longint'($signed(plant_words[2]));
    spur_shift = int'(plant_words[3]);
    for (int k = 0; k < BINS; k++) begin
      spur_frequency[k] = int'(plant_words[4 + 3 * k]);
      spur_re[k] = longint'($signed(plant_words[5 + 3 * k]));
      spur_im[k] = longint'($signed(plant_words[6 + 3 * k]));
      for (int j = 0; j < COEFS; j++) begin
        matrix_re[k][j] = longint'($signed(plant_words[52 + 2 * (COEFS * k + j)]));
        matrix_im[k][j] = longint'($signed(plant_words[53 + 2 * (COEFS * k + j)]));
      end
    end
    for (int n = 0; n < SAMPLES; n++) begin
      main_i[n] = int'((tone_amplitude * table_cos(tone1 * n) + tone_amplitude * table_cos(tone2 * n)) >>> 15);
      main_q[n] = int'((tone_amplitude * table_sin(tone1 * n) + tone_amplitude * table_sin(tone2 * n)) >>> 15);
    end

    // Loop settings from the register list
    for (int i = 0; i < 60; i++) begin
      if (register_words[i][47:32] == CONFIG0) begin
        perturb_log2 = int'(register_words[i][12:8]);
      end
    end
    cache_valid = 1'b0;
    plant_running = 1'b1;
    progress($sformatf("scenario %s: %0d bins, a = %0d, %0d iterations, %0d port words", name, bin_count, avg_log2,
                       iterations, port_count));
  endtask

  // Expected port sequence
  function automatic void expect_port_words(input int count);
    for (int i = 0; i < count; i++) begin
      expected_words[i] = port_words[i];
    end
    expected_count = count;
  endfunction

  // Index of the last word written before measurement m of an iteration
  function automatic int last_word_before(input int iteration, input int measurement);
    if (measurement == 0) begin
      return 24 + 72 * iteration - 1;
    end
    return 24 + 72 * iteration + 2 * measurement - 2;
  endfunction

  // AXI4-Lite master
  task automatic axi_begin();
    while (axi_lock) begin
      @(posedge axi_clk);
    end
    axi_lock = 1'b1;
    if (now_ps() != axi_last_rise_ps) begin
      @(posedge axi_clk);
    end
    @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output int response);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    int start_cycle;
    axi_begin();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    axi_request_started = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    response = ABORTED;
    waited = 0;
    start_cycle = core_cycle;
    while (!response_done) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        @(negedge core_clk);
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = int'(s_axi_bresp);
        response_done = 1'b1;
      end
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        fatal($sformatf("write to 0x%04h got no response in %0d axi_clk cycles", address, AXI_WAIT_LIMIT));
      end
      @(negedge core_clk);
      // Payloads change once taken, so the slave must have kept its own copy
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 16'(random_word());
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random_word();
        s_axi_wstrb = 4'(random_word());
      end
      s_axi_bready = address_done && data_done && !response_done && (!axi_random_ready || random_bit());
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_latency = core_cycle - start_cycle;
    axi_request_started = 1'b0;
    axi_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    bit address_done;
    bit response_done;
    int waited;
    int start_cycle;
    axi_begin();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = !axi_random_ready || random_bit();
    axi_request_started = 1'b1;
    address_done = 1'b0;
    response_done = 1'b0;
    response = ABORTED;
    data = '0;
    waited = 0;
    start_cycle = core_cycle;
    while (!response_done) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        @(negedge core_clk);
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (!address_done) begin
          fail($sformatf("read data for 0x%04h before its address was taken", address));
        end
        data = s_axi_rdata;
        response = int'(s_axi_rresp);
        response_done = 1'b1;
      end
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        fatal($sformatf("read of 0x%04h got no response in %0d axi_clk cycles", address, AXI_WAIT_LIMIT));
      end
      @(negedge core_clk);
      if (address_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 16'(random_word());
      end
      s_axi_rready = !response_done && (!axi_random_ready || random_bit());
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_latency = core_cycle - start_cycle;
    axi_request_started = 1'b0;
    axi_lock = 1'b0;
  endtask

  function automatic string response_name(input int response);
    case (response)
      0: return "OKAY";
      1: return "EXOKAY";
      2: return "SLVERR";
      3: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    int response;
    axi_write(address, data, strobe, response);
    if (response != int'(expected)) begin
      fail($sformatf("write of 0x%08h to 0x%04h answered %s, expected %s", data, address, response_name(response),
                     response_name(int'(expected))));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != int'(OKAY)) begin
      fail($sformatf("read of 0x%04h answered %s", address, response_name(response)));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what, inout int mismatches);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != int'(OKAY) || data != expected) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT) begin
        fail($sformatf("%s at 0x%04h reads 0x%08h (%s), expected 0x%08h", what, address, data, response_name(response), expected));
      end
    end
  endtask

  task automatic read_response(input logic [15:0] address, input logic [1:0] expected);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != int'(expected)) begin
      fail($sformatf("read of 0x%04h answered %s, expected %s", address, response_name(response), response_name(int'(expected))));
    end
  endtask

  // Window addresses
  function automatic logic [15:0] coef_address(input int j, input bit imaginary);
    return 16'h0100 + 16'(8 * j) + (imaginary ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] twiddle_address(input int table_number, input int word, input bit high);
    return 16'h2000 + 16'(table_number * 16'h0800) + 16'(8 * word) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] record_address(input int n, input bit imaginary);
    return 16'h4000 + 16'(8 * n) + (imaginary ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] jacobian_address(input int m, input int b, input bit imaginary);
    return 16'h8000 + 16'(128 * m) + 16'(8 * b) + (imaginary ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [31:0] extend18(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  // Real part moved toward zero by 2^d
  function automatic logic [17:0] perturbed(input logic [35:0] coefficient);
    logic signed [17:0] real_part;
    real_part = $signed(coefficient[35:18]);
    if (real_part >= 0) begin
      return real_part - 18'(1 << perturb_log2);
    end
    return real_part + 18'(1 << perturb_log2);
  endfunction

  // Register setup
  task automatic load_twiddle(input bit reverse, input int table_number);
    int word;
    string order;
    for (int i = 0; i < 256; i++) begin
      word = reverse ? 255 - i : i;
      write_register(twiddle_address(table_number, word, 1'b0), twiddle_words[word][31:0]);
      write_register(twiddle_address(table_number, word, 1'b1), twiddle_words[word][63:32]);
    end
    order = "in address order";
    if (reverse) begin
      order = "in reverse";
    end
    progress($sformatf("twiddle tables loaded %s through table %0d", order, table_number));
  endtask

  task automatic check_twiddle(input int table_number, input int stride, input int first);
    int mismatches;
    mismatches = 0;
    for (int word = first; word < 256; word += stride) begin
      read_expect(twiddle_address(table_number, word, 1'b0), twiddle_words[word][31:0], "twiddle low half", mismatches);
      read_expect(twiddle_address(table_number, word, 1'b1), twiddle_words[word][63:32], "twiddle high half", mismatches);
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d twiddle halves of table %0d differ", mismatches, table_number));
    end
  endtask

  task automatic write_registers();
    for (int i = 0; i < 60; i++) begin
      write_register(register_words[i][47:32], register_words[i][31:0]);
    end
  endtask

  task automatic write_coefficients();
    for (int i = 0; i < 60; i++) begin
      if (register_words[i][47:32] >= 16'h0100) begin
        write_register(register_words[i][47:32], register_words[i][31:0]);
      end
    end
  endtask

  function automatic logic [31:0] register_value(input logic [15:0] address);
    for (int i = 0; i < 60; i++) begin
      if (register_words[i][47:32] == address) begin
        return register_words[i][31:0];
      end
    end
    return '0;
  endfunction

  // Coefficient register as a read returns it
  function automatic logic [31:0] coef_value(input int j, input bit imaginary);
    logic [31:0] written;
    written = register_value(coef_address(j, imaginary));
    return extend18(written[17:0]);
  endfunction

  task automatic prepare(input string name);
    load_scenario(name);
    write_registers();
    write_register(IRQ_STATUS, 32'hFF);
  endtask

  task automatic start_run(input int count);
    resend_allowed = 1'b0;
    sink_index = 0;
    expect_port_words(count);
    write_register(CTRL, 32'h1);
    progress("START written");
  endtask

  // Waits
  task automatic wait_words(input int count, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (sink_index < count) begin
      @(posedge tx_clk);
      if ($realtime > deadline) begin
        fatal($sformatf("only %0d of %0d coefficient words arrived within %0.1f us", sink_index, count, limit_us));
      end
    end
  endtask

  task automatic wait_offer(input int index, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!(sink_index == index && offer_pending)) begin
      @(posedge tx_clk);
      if ($realtime > deadline) begin
        fatal($sformatf("word %0d was not offered within %0.1f us", index, limit_us));
      end
    end
  endtask

  task automatic wait_beat(input int period, input int beat);
    real deadline;
    deadline = $realtime + 20000.0;
    while (period_count - 1 < period || (period_count - 1 == period && period_beat < beat)) begin
      @(posedge obs_clk);
      if ($realtime > deadline) begin
        fatal($sformatf("plant did not reach period %0d beat %0d", period, beat));
      end
    end
  endtask

  // Accept the last word before a measurement just after a marker, so the bench knows that the settle takes the
  // next period and the capture starts at the one after.
  task automatic gate_arm(input int iteration, input int measurement);
    gate_index = last_word_before(iteration, measurement);
    gate_period = -1;
  endtask

  task automatic gate_wait(output int marker_period, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (gate_index >= 0) begin
      @(posedge tx_clk);
      if ($realtime > deadline) begin
        fatal($sformatf("word %0d was not accepted within %0.1f us", gate_index, limit_us));
      end
    end
    marker_period = gate_period;
  endtask

  task automatic wait_done(input real limit_us, output logic [31:0] status_bits);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    status_bits = '0;
    while (1) begin
      read_register(IRQ_STATUS, status_bits);
      if (status_bits[0]) begin
        break;
      end
      if ($realtime > deadline) begin
        fatal($sformatf("DONE not set within %0.1f us (IRQ_STATUS 0x%02h, %0d words taken)", limit_us, status_bits, sink_index));
      end
      #250;
    end
    progress($sformatf("DONE, IRQ_STATUS 0x%02h, %0d port words", status_bits, sink_index));
  endtask

  // Wait for irq, giving its core cycle or -1 past the limit
  task automatic wait_irq(input int limit_cycles, output int rise_cycle);
    int deadline;
    deadline = core_cycle + limit_cycles;
    rise_cycle = -1;
    while (core_cycle < deadline) begin
      @(posedge axi_clk);
      if (irq) begin
        rise_cycle = core_cycle;
        break;
      end
    end
  endtask

  task automatic expect_irq_status(input logic [31:0] expected, input string when);
    logic [31:0] status_bits;
    read_register(IRQ_STATUS, status_bits);
    if (status_bits != expected) begin
      fail($sformatf("IRQ_STATUS is 0x%02h %s, expected 0x%02h", status_bits, when, expected));
    end else begin
      progress($sformatf("IRQ_STATUS 0x%02h %s", status_bits, when));
    end
  endtask

  task automatic clear_irq_status(input logic [31:0] bits);
    logic [31:0] status_bits;
    write_register(IRQ_STATUS, bits);
    read_register(IRQ_STATUS, status_bits);
    if ((status_bits & bits) != 0) begin
      fail($sformatf("IRQ_STATUS 0x%02h after writing 0x%02h to clear it", status_bits, bits));
    end
  endtask

  task automatic expect_idle(input string when);
    logic [31:0] status;
    read_register(STATUS, status);
    if (status[0]) begin
      fail($sformatf("STATUS 0x%08h reads busy %s", status, when));
    end
  endtask

  // Result checks
  task automatic check_coefficients();
    int mismatches;
    mismatches = 0;
    for (int j = 0; j < COEFS; j++) begin
      read_expect(coef_address(j, 1'b0), extend18(coef_words[j][35:18]), $sformatf("COEF_I %0d", j), mismatches);
      read_expect(coef_address(j, 1'b1), extend18(coef_words[j][17:0]), $sformatf("COEF_Q %0d", j), mismatches);
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d coefficient registers differ from the model", mismatches));
    end else begin
      progress("24 coefficients match the model");
    end
  endtask

  task automatic check_jacobian(input int rows);
    int mismatches;
    logic [63:0] word;
    mismatches = 0;
    for (int m = 0; m < rows; m++) begin
      for (int b = 0; b < bin_count; b++) begin
        word = jacobian_words[m * bin_count + b];
        read_expect(jacobian_address(m, b, 1'b0), word[31:0], $sformatf("JACOBIAN_I %0d, %0d", m, b), mismatches);
        read_expect(jacobian_address(m, b, 1'b1), word[63:32], $sformatf("JACOBIAN_Q %0d, %0d", m, b), mismatches);
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d Jacobian words differ from the model", mismatches));
    end else begin
      progress($sformatf("Jacobian rows 0 to %0d match the model", rows - 1));
    end
  endtask

  task automatic check_record(input int stride);
    int mismatches;
    int first;
    int count;
    mismatches = 0;
    count = 0;
    first = stride > 1 ? random_below(stride) : 0;
    for (int n = first; n < SAMPLES; n += stride) begin
      read_expect(record_address(n, 1'b0), record_words[n][31:0], $sformatf("RECORD_I %0d", n), mismatches);
      read_expect(record_address(n, 1'b1), record_words[n][63:32], $sformatf("RECORD_Q %0d", n), mismatches);
      count++;
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d record words differ from the model", mismatches));
    end else begin
      progress($sformatf("%0d record samples match the model", count));
    end
  endtask

  task automatic check_port_complete();
    if (sink_index != expected_count) begin
      fail($sformatf("%0d coefficient words taken, expected %0d", sink_index, expected_count));
    end else begin
      progress($sformatf("%0d coefficient words match the model in order", expected_count));
    end
  endtask

  task automatic finish_run(input logic [31:0] expected_irq, input int record_stride, input real limit_us);
    logic [31:0] status_bits;
    logic [31:0] status;
    int rows;
    wait_done(limit_us, status_bits);
    if (status_bits != expected_irq) begin
      fail($sformatf("IRQ_STATUS is 0x%02h at the end, expected 0x%02h", status_bits, expected_irq));
    end
    read_register(STATUS, status);
    if (status[0] || status[1] != (stop_measurement != NO_STOP)) begin
      fail($sformatf("STATUS is 0x%08h after the run", status));
    end
    if (stop_measurement == NO_STOP && int'(status[31:16]) != iterations) begin
      fail($sformatf("STATUS.ITERATION is %0d after the run, expected %0d", status[31:16], iterations));
    end
    #200;
    check_port_complete();
    check_coefficients();
    rows = stop_measurement == NO_STOP ? MEASUREMENTS : stop_measurement;
    check_jacobian(rows);
    check_record(record_stride);
  endtask

  // Spur power of the baseline bins
  task automatic read_spur_power(output longint unsigned power);
    logic [31:0] re;
    logic [31:0] im;
    longint value_re;
    longint value_im;
    longint unsigned sum;
    sum = 0;
    for (int b = 0; b < bin_count; b++) begin
      read_register(jacobian_address(0, b, 1'b0), re);
      read_register(jacobian_address(0, b, 1'b1), im);
      value_re = longint'($signed(re));
      value_im = longint'($signed(im));
      sum += longint'(value_re * value_re) + longint'(value_im * value_im);
    end
    power = sum >> 20;
  endtask

  // Start of every run
  task automatic bring_up(input real length_ns);
    load_common();
    resend_allowed = 1'b1;
    resend_count = 0;
    #(length_ns);
    pulse_resets(1'b1, 1'b1, 1'b1, 1'b1, 0.0);
    repeat (6) @(posedge obs_clk);
    progress($sformatf("resets released after %0.1f ns", length_ns));
  endtask

  // Runs
  task automatic test_workload();
    longint unsigned power;
    int marker_period;
    int close_period;
    int restore_index;
    int interval;
    int corr_cycles;
    int minimum;
    logic [31:0] value;
    bring_up(40.0);
    load_scenario("workload");
    load_twiddle(1'b0, 0);
    prepare("workload");
    start_run(port_count);

    // Spur power at each baseline, read while the loop runs
    for (int i = 0; i < iterations; i++) begin
      wait_words(last_word_before(i, 1) + 1, 600.0);
      read_spur_power(power);
      progress($sformatf("iteration %0d baseline spur power %0d (model %0d)", i, power, spur_words[i]));
      if (power != spur_words[i]) begin
        fail($sformatf("baseline spur power of iteration %0d is %0d, the model gives %0d", i, power, spur_words[i]));
      end
    end

    // Time the last measurement from outside
    gate_arm(iterations - 1, MEASUREMENTS - 1);
    gate_wait(marker_period, 1000.0);
    close_period = marker_period + 2 + (1 << avg_log2);
    restore_index = last_word_before(iterations - 1, MEASUREMENTS - 1) + 1;
    finish_run(DONE, 5, 300.0);

    // Measurement time
    read_register(CORR_CYCLES, value);
    corr_cycles = int'(value[15:0]);
    interval = accept_cycle[restore_index] - marker_cycle[close_period];
    minimum = SAMPLES * ((bin_count + 3) / 4);
    progress($sformatf("last correlation %0d core cycles; closing marker to next word %0d core cycles", corr_cycles, interval));
    if (corr_cycles < minimum) begin
      fail($sformatf("CORR_CYCLES %0d is below the %0d sample cycles of a %0d-bin correlation", corr_cycles, minimum, bin_count));
    end
    if (corr_cycles > interval) begin
      fail($sformatf("CORR_CYCLES %0d exceeds the %0d core cycles from the closing marker to the next word", corr_cycles, interval));
    end
    for (int i = 0; i <= iterations; i++) begin
      progress($sformatf("model spur power after %0d updates: %0d", i, spur_words[i]));
    end
    $display("FIGURE measure_cycles %0d", corr_cycles);
    record_after_core_reset();
  endtask

  // Record word of one averaged period or of two
  function automatic logic [63:0] record_sum(input logic [31:0] sample, input int periods);
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    sum_i = 32'(periods * int'($signed(sample[15:0])));
    sum_q = 32'(periods * int'($signed(sample[31:16])));
    return {sum_q, sum_i};
  endfunction

  // Stop a second run with core_rst_n in its second averaged period, then read the record in every bank.
  // The capture is cut between two read-modify-writes, so each word holds one period's sum or two, and every
  // read must be answered since the engine is idle after the reset.
  task automatic record_after_core_reset();
    int marker_period;
    int first;
    int doubled;
    int mismatches;
    int response;
    logic [31:0] value;
    logic [63:0] one_period;
    logic [63:0] two_periods;
    for (int j = 0; j < COEFS; j++) begin
      expected_words[j] = {5'(j), coef_words[j]};
    end
    expected_count = COEFS;
    sink_index = 0;
    write_register(IRQ_STATUS, 32'hFF);
    write_register(CTRL, 32'h1);
    progress("second START with the final coefficients");
    gate_arm(0, 0);
    gate_wait(marker_period, 100.0);
    wait_beat(marker_period + 3, BEATS / 2);
    progress("core_rst_n in the second averaged period of a capture");
    pulse_resets(1'b1, 1'b0, 1'b0, 1'b0, 20.0);
    after_release();

    // Read eight neighbouring samples of the first half period, one in each record bank
    first = 8 * random_below(SAMPLES / 16 - 8);
    doubled = 0;
    mismatches = 0;
    for (int n = first; n < first + 8; n++) begin
      one_period = record_sum(period_samples[n], 1);
      two_periods = record_sum(period_samples[n], 2);
      for (int half = 0; half < 2; half++) begin
        axi_read(record_address(n, half[0]), value, response);
        if (response != int'(OKAY)) begin
          fail($sformatf("record read of sample %0d after core reset answered %s", n, response_name(response)));
        end else if (value == two_periods[32 * half +: 32] && value != one_period[32 * half +: 32]) begin
          doubled++;
        end else if (value != one_period[32 * half +: 32]) begin
          mismatches++;
          fail($sformatf("RECORD %s %0d after core reset reads 0x%08h, expected 0x%08h or 0x%08h", half == 0 ? "I" : "Q", n,
                         value, one_period[32 * half +: 32], two_periods[32 * half +: 32]));
        end
      end
    end
    if (mismatches == 0) begin
      progress($sformatf("record samples %0d to %0d read after core reset, %0d halves with two periods", first, first + 7,
                         doubled));
    end
  endtask

  // Hold a waiting word for longer than the settle
  task automatic hold_word(input int index, input real hold_ns);
    hold_index = index;
    wait_offer(index, 200.0);
    #(hold_ns);
    if (!(sink_index == index && offer_pending)) begin
      fail($sformatf("word %0d was taken while coef_ready was low", index));
    end
    progress($sformatf("word %0d held for %0.0f ns", index, hold_ns));
    hold_index = -1;
  endtask

  task automatic test_windows();
    logic [31:0] value;
    logic [31:0] low_a;
    logic [31:0] high_b;
    int mismatches;
    int marker_period;
    int response;
    int table_number;
    int latency;
    bring_up(40.0);
    load_scenario("partial3");

    // Reset values
    mismatches = 0;
    for (int address = 0; address < 32; address += 4) begin
      read_expect(16'(address), 32'h0, "reset value", mismatches);
    end
    for (int i = 0; i < 8; i++) begin
      read_expect(BIN_INDEX + 16'(4 * i), 32'h0, "BIN_INDEX reset value", mismatches);
    end
    for (int j = 0; j < COEFS; j++) begin
      read_expect(coef_address(j, 1'b0), 32'h0, "COEF_I reset value", mismatches);
      read_expect(coef_address(j, 1'b1), 32'h0, "COEF_Q reset value", mismatches);
    end
    progress("reset values read");

    // Reserved bits
    write_register(CONFIG0, 32'hFFFFFFFF);
    read_expect(CONFIG0, 32'h003F1FFF, "CONFIG0 reserved bits", mismatches);
    write_register(CONFIG1, 32'hFFFFFFFF);
    read_expect(CONFIG1, 32'hFFFFFFFF, "CONFIG1", mismatches);
    write_register(CONFIG2, 32'hFFFFFFFF);
    read_expect(CONFIG2, 32'h00000F0F, "CONFIG2 reserved bits", mismatches);
    write_register(IRQ_ENABLE, 32'hFFFFFFFF);
    read_expect(IRQ_ENABLE, 32'h000000FF, "IRQ_ENABLE reserved bits", mismatches);
    write_register(BIN_INDEX + 16'd12, 32'hFFFFFFFF);
    read_expect(BIN_INDEX + 16'd12, 32'h07FF07FF, "BIN_INDEX reserved bits", mismatches);
    read_expect(CTRL, 32'h0, "CTRL", mismatches);

    // Byte strobes
    write_register(CONFIG1, 32'h0);
    write_expect(CONFIG1, 32'h12345678, 4'b0101, OKAY);
    read_expect(CONFIG1, 32'h00340078, "CONFIG1 after strobes 0101", mismatches);
    write_expect(CONFIG1, 32'h9ABCDEF0, 4'b1010, OKAY);
    read_expect(CONFIG1, 32'h9A34DE78, "CONFIG1 after strobes 1010", mismatches);
    write_register(coef_address(3, 1'b0), 32'h0003FFFF);
    read_expect(coef_address(3, 1'b0), 32'hFFFFFFFF, "COEF_I 3 sign extension", mismatches);
    write_expect(coef_address(3, 1'b0), 32'h0, 4'b0001, OKAY);
    read_expect(coef_address(3, 1'b0), 32'hFFFFFF00, "COEF_I 3 after a byte write", mismatches);
    write_register(coef_address(3, 1'b1), 32'h0001FFFF);
    read_expect(coef_address(3, 1'b1), 32'h0001FFFF, "COEF_Q 3 at +131071", mismatches);
    write_register(coef_address(3, 1'b1), 32'h00020000);
    read_expect(coef_address(3, 1'b1), 32'hFFFE0000, "COEF_Q 3 at -131072", mismatches);

    // Read-only registers and windows
    write_expect(STATUS, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(STATUS, 32'h0, "STATUS after a write", mismatches);
    write_expect(IRQ_STATUS, 32'hFFFFFFFF, 4'hF, OKAY);
    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after a W1C write", mismatches);
    write_expect(CORR_CYCLES, 32'h1234, 4'hF, SLVERR);
    read_expect(CORR_CYCLES, 32'h0, "CORR_CYCLES after a write", mismatches);
    write_expect(record_address(5, 1'b0), 32'h1234, 4'hF, SLVERR);
    write_expect(jacobian_address(1, 2, 1'b1), 32'h1234, 4'hF, SLVERR);

    // Unmapped addresses
    write_expect(16'h0020, 32'h1, 4'hF, DECERR);
    read_response(16'h003C, DECERR);
    read_response(16'h0060, DECERR);
    write_expect(16'h00FC, 32'h1, 4'hF, DECERR);
    read_response(16'h01C0, DECERR);
    write_expect(16'h1FFC, 32'h1, 4'hF, DECERR);
    read_response(16'h9000, DECERR);
    write_expect(16'hFFFC, 32'h1, 4'hF, DECERR);
    read_response(16'hC004, DECERR);
    if (mismatches > 0) begin
      fail($sformatf("%0d register reads differ", mismatches));
    end
    progress("register map, strobes, SLVERR and DECERR checked");

    // Tables loaded in address order with another pattern
    for (int w = 0; w < 256; w++) begin
      write_register(twiddle_address(1, w, 1'b0), ~twiddle_words[w][31:0]);
      write_register(twiddle_address(1, w, 1'b1), ~twiddle_words[w][63:32]);
    end
    table_number = random_below(4);
    for (int w = 0; w < 256; w++) begin
      read_expect(twiddle_address(table_number, w, 1'b0), ~twiddle_words[w][31:0], "inverted twiddle low half", mismatches);
      read_expect(twiddle_address(table_number, w, 1'b1), ~twiddle_words[w][63:32], "inverted twiddle high half", mismatches);
    end
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) begin
        int w;
        w = random_below(256);
        read_expect(twiddle_address(t, w, 1'b1), ~twiddle_words[w][63:32], "inverted twiddle high half", mismatches);
        read_expect(twiddle_address(t, w, 1'b0), ~twiddle_words[w][31:0], "inverted twiddle low half", mismatches);
      end
    end
    progress($sformatf("pattern loaded in address order and read back, table %0d in full", table_number));

    // Staging register
    low_a = 32'hA1A2A3A4;
    high_b = 32'hB1B2B3B4;
    write_register(twiddle_address(0, 5, 1'b0), low_a);
    write_register(twiddle_address(0, 5, 1'b1), high_b);
    write_register(twiddle_address(2, 6, 1'b1), 32'hC1C2C3C4);
    write_register(twiddle_address(3, 7, 1'b0), 32'hD1D2D3D4);
    read_expect(twiddle_address(1, 7, 1'b0), ~twiddle_words[7][31:0], "word 7 after a low half alone", mismatches);
    write_register(twiddle_address(3, 7, 1'b1), 32'hE1E2E3E4);
    write_expect(twiddle_address(1, 8, 1'b0), 32'hF1F2F3F4, 4'b0011, OKAY);
    write_expect(twiddle_address(1, 8, 1'b1), 32'h01020304, 4'b1100, OKAY);
    for (int t = 0; t < 4; t++) begin
      read_expect(twiddle_address(t, 5, 1'b0), low_a, "staged word 5 low", mismatches);
      read_expect(twiddle_address(t, 5, 1'b1), high_b, "staged word 5 high", mismatches);
      read_expect(twiddle_address(t, 6, 1'b0), low_a, "word 6 low from the staging register", mismatches);
      read_expect(twiddle_address(t, 6, 1'b1), 32'hC1C2C3C4, "word 6 high", mismatches);
      read_expect(twiddle_address(t, 7, 1'b0), 32'hD1D2D3D4, "word 7 low", mismatches);
      read_expect(twiddle_address(t, 7, 1'b1), 32'hE1E2E3E4, "word 7 high", mismatches);
      read_expect(twiddle_address(t, 8, 1'b0), 32'hD1D2F3F4, "word 8 low after strobes 0011", mismatches);
      read_expect(twiddle_address(t, 8, 1'b1), 32'h0102E3E4, "word 8 high after strobes 1100", mismatches);
    end
    progress("staging register order and strobes checked");

    // Tables loaded in reverse
    load_twiddle(1'b1, 3);
    table_number = random_below(4);
    check_twiddle(table_number, 1, 0);
    for (int t = 0; t < 4; t++) begin
      check_twiddle(t, 16, random_below(16));
    end
    progress($sformatf("tables read back after the reverse load, table %0d in full", table_number));

    // Run with window traffic and back-pressure, with fewer bins than lanes
    prepare("partial3");
    axi_random_ready = 1'b1;
    ready_random = 1'b1;
    start_run(port_count);
    hold_word(5, 2500.0);
    wait_words(COEFS, 50.0);
    write_expect(CTRL, 32'h1, 4'hF, OKAY);
    read_expect(coef_address(2, 1'b0), coef_value(2, 1'b0), "COEF_I 2 during the run", mismatches);
    write_expect(coef_address(2, 1'b0), 32'h00001234, 4'hF, SLVERR);
    read_expect(coef_address(2, 1'b0), coef_value(2, 1'b0), "COEF_I 2 after a refused write", mismatches);
    write_expect(twiddle_address(0, 9, 1'b0), 32'hDEADBEEF, 4'hF, SLVERR);
    write_expect(twiddle_address(2, 9, 1'b1), 32'hDEADBEEF, 4'hF, SLVERR);
    write_register(CONFIG2, 32'h00000F0F);
    read_expect(CONFIG2, 32'h00000F0F, "CONFIG2 written during the run", mismatches);
    write_register(CONFIG2, register_value(CONFIG2));
    progress("START, coefficient and twiddle writes during the run answered");

    // Twiddle read during a correlation
    gate_arm(0, 2);
    gate_wait(marker_period, 100.0);
    hold_index = last_word_before(0, 3);
    wait_beat(marker_period + 3, 20);
    axi_read(twiddle_address(2, 100, 1'b1), value, response);
    latency = axi_latency;
    if (response != int'(OKAY) || value != twiddle_words[100][63:32]) begin
      fail($sformatf("twiddle read during a correlation gave 0x%08h (%s)", value, response_name(response)));
    end
    if (latency < 1000) begin
      fail($sformatf("twiddle read during a correlation returned after %0d core cycles, before the correlation ended", latency));
    end
    progress($sformatf("twiddle read during the correlation waited %0d core cycles", latency));
    hold_word(last_word_before(0, 3), 3000.0);
    for (int i = 0; i < 6; i++) begin
      read_response(record_address(random_below(SAMPLES), i[0]), OKAY);
      read_response(jacobian_address(random_below(2), random_below(4), i[0]), OKAY);
    end
    progress("record and Jacobian windows read during the run");
    hold_word(last_word_before(0, 12) - 1, 3000.0);
    hold_word(last_word_before(0, 24) + 1, 2500.0);
    axi_random_ready = 1'b0;
    finish_run(DONE, 16, 400.0);

    // The refused twiddle write left the staging register alone
    write_register(twiddle_address(1, 9, 1'b1), twiddle_words[9][63:32]);
    read_expect(twiddle_address(0, 9, 1'b0), twiddle_words[0][31:0], "word 9 low from the staging register", mismatches);
    read_expect(twiddle_address(3, 9, 1'b1), twiddle_words[9][63:32], "word 9 high", mismatches);

    // Interrupt and W1C
    write_register(IRQ_ENABLE, 32'h0);
    repeat (4) @(posedge axi_clk);
    if (irq) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    write_register(IRQ_ENABLE, DONE);
    repeat (4) @(posedge axi_clk);
    if (!irq) begin
      fail("irq low with DONE set and enabled");
    end
    write_register(IRQ_STATUS, 32'hFE);
    read_expect(IRQ_STATUS, DONE, "IRQ_STATUS after clearing other bits", mismatches);
    write_register(IRQ_STATUS, DONE);
    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE", mismatches);
    repeat (4) @(posedge axi_clk);
    if (irq) begin
      fail("irq high after DONE was cleared");
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d window reads differ", mismatches));
    end
    progress("interrupt and W1C checked");
  endtask

  task automatic test_error_stop();
    logic [31:0] status_bits;
    int restore_index;
    int marker_period;
    int mismatches;
    bring_up(40.0);
    load_scenario("errorstop");
    load_twiddle(1'b0, 0);
    prepare("errorstop");
    write_register(IRQ_ENABLE, DONE | ERROR);
    markers_off_index = last_word_before(0, stop_measurement);
    restore_index = markers_off_index + 1;
    hold_index = restore_index;
    start_run(port_count);

    // The restore word waits, so ERROR must wait too
    wait_offer(restore_index, 200.0);
    progress("restore word offered");
    repeat (1500) begin
      @(posedge axi_clk);
      if (irq) begin
        fail("irq rose before the restored coefficient was taken");
        break;
      end
    end
    read_register(IRQ_STATUS, status_bits);
    if ((status_bits & (DONE | ERROR)) != 0) begin
      fail($sformatf("IRQ_STATUS 0x%02h before the restored coefficient was taken", status_bits));
    end
    hold_index = -1;
    finish_run(DONE | ERROR | REPEAT | TIMEOUT, 16, 200.0);
    if (!irq) begin
      fail("irq low after an error stop with DONE and ERROR enabled");
    end
    #1000;
    check_port_complete();

    // Restart from the registers as the stop left them
    markers_off = 1'b0;
    write_register(IRQ_STATUS, 32'hFF);
    start_run(last_word_before(0, stop_measurement) + 1);
    gate_arm(0, 1);
    gate_wait(marker_period, 100.0);
    mismatches = 0;
    for (int b = 0; b < bin_count; b++) begin
      read_expect(jacobian_address(0, b, 1'b0), jacobian_words[b][31:0], "restart baseline JACOBIAN_I", mismatches);
      read_expect(jacobian_address(0, b, 1'b1), jacobian_words[b][63:32], "restart baseline JACOBIAN_Q", mismatches);
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d baseline bins of the restart differ from the model", mismatches));
    end else begin
      progress("restart took its baseline with the restored coefficient");
    end

    // Stop the restart with a core reset, which ends the run without DONE
    pulse_resets(1'b1, 1'b0, 1'b0, 1'b0, 20.0);
    after_release();
    read_register(IRQ_STATUS, status_bits);
    if (status_bits[0]) begin
      fail("DONE set after a core reset stopped the run");
    end
    expect_idle("after a core reset stopped the run");
  endtask

  task automatic test_capture_errors();
    int marker_period;
    bring_up(40.0);
    load_scenario("partial6");
    load_twiddle(1'b0, 0);
    prepare("partial6");
    idle_percent = 10;

    // Stream for longer than a 16-bin correlation while the engine idles
    #4000;
    start_run(port_count);
    gate_arm(0, 1);
    gate_wait(marker_period, 100.0);
    expect_irq_status(32'h0, "after a long idle stream and measurement 0");

    // Early marker in the capture of measurement 1
    early_marker_period = marker_period + 2;
    gate_arm(0, 2);
    gate_wait(marker_period, 100.0);
    expect_irq_status(PERIOD | REPEAT, "after an early marker");
    clear_irq_status(PERIOD | REPEAT);

    // Missing closing marker in measurement 2
    missing_marker_period = marker_period + 3;
    gate_arm(0, 3);
    gate_wait(marker_period, 100.0);
    expect_irq_status(PERIOD | REPEAT, "after a missing marker");
    clear_irq_status(PERIOD | REPEAT);

    // Observation clock faster than the read side in measurement 3
    gate_arm(0, 4);
    wait_beat(marker_period + 2, 100);
    obs_period_ps = 1250;
    wait_beat(marker_period + 2, 300);
    obs_period_ps = 2000;
    gate_wait(marker_period, 100.0);
    expect_irq_status(OVERFLOW | REPEAT, "after a forced overflow");
    clear_irq_status(OVERFLOW | REPEAT);

    // Observation reset in the middle of the capture of measurement 4
    gate_arm(0, 5);
    wait_beat(marker_period + 2, 200);
    pulse_resets(1'b0, 1'b0, 1'b1, 1'b0, 25.0);
    gate_wait(marker_period, 100.0);
    expect_irq_status(OBS_RESET | REPEAT, "after obs_rst_n during a capture");
    clear_irq_status(OBS_RESET | REPEAT);
    finish_run(DONE, 16, 400.0);
  endtask

  // Window access that a reset may cut short
  task automatic forked_read(input logic [15:0] address);
    forked_done = 1'b0;
    axi_read(address, forked_data, forked_response);
    forked_done = 1'b1;
  endtask

  task automatic forked_write(input logic [15:0] address, input logic [31:0] data);
    forked_done = 1'b0;
    axi_write(address, data, 4'hF, forked_response);
    forked_done = 1'b1;
  endtask

  task automatic wait_request_started();
    while (!axi_request_started) begin
      @(posedge axi_clk);
    end
  endtask

  // The fourth edge after release ends the reset, so an access issued then is served in the first cycle after it
  task automatic after_release();
    repeat (4) @(posedge axi_clk);
  endtask

  task automatic test_resets();
    int marker_period;
    int mismatches;
    int index;
    logic [31:0] value;
    mismatches = 0;
    bring_up(40.0);
    load_scenario("short");
    load_twiddle(1'b0, 0);
    prepare("short");
    start_run(port_count);

    // core_rst_n alone while a window read waits behind a correlation
    gate_arm(0, 1);
    gate_wait(marker_period, 100.0);
    wait_beat(marker_period + 3, 20);
    fork
      forked_read(twiddle_address(1, 33, 1'b0));
    join_none
    #300;
    progress("core_rst_n while a twiddle read waits");
    avoid_edges();
    core_rst_n = 1'b0;
    repeat (5) @(posedge axi_clk);
    wait (forked_done);
    if (forked_response != int'(SLVERR)) begin
      fail($sformatf("window read cut by core_rst_n answered %s, expected SLVERR", response_name(forked_response)));
    end
    read_response(coef_address(0, 1'b0), SLVERR);
    write_expect(coef_address(1, 1'b0), 32'h5, 4'hF, SLVERR);
    read_expect(CONFIG0, register_value(CONFIG0), "CONFIG0 during core reset", mismatches);
    expect_idle("during core reset");
    write_register(IRQ_ENABLE, 32'hFF);
    #10;
    avoid_edges();
    core_rst_n = 1'b1;
    after_release();
    read_expect(coef_address(0, 1'b0), 32'h0, "COEF_I 0 in the first cycle after core reset", mismatches);
    read_expect(twiddle_address(1, 33, 1'b0), twiddle_words[33][31:0], "twiddle word after core reset", mismatches);
    expect_irq_status(32'h0, "after core_rst_n");
    expect_idle("after core reset");
    #2000;
    if (sink_index != 0) begin
      fail($sformatf("%0d coefficient words after core reset without START", sink_index));
    end
    write_coefficients();
    start_run(port_count);

    // tx_rst_n alone while two words wait, with coef_ready high in the first cycle after it
    index = last_word_before(0, 2) - 1;
    hold_index = index;
    wait_offer(index, 100.0);
    #200;
    progress($sformatf("tx_rst_n while words %0d and %0d wait", index, index + 1));
    fork
      pulse_resets(1'b0, 1'b0, 1'b0, 1'b1, 20.0 + random_below(6));
    join_none
    wait (coef_blocked);
    hold_index = -1;
    wait (!coef_blocked);
    wait_words(COEFS, 50.0);
    read_register(STATUS, value);
    if (!value[0] || value[12:8] != 0 || value[31:16] != 0) begin
      fail($sformatf("STATUS is 0x%08h after the resend, expected busy in measurement 0", value));
    end
    expect_irq_status(TX_RESET, "after the resend");
    clear_irq_status(TX_RESET);

    // axi_rst_n alone while a window read waits
    gate_arm(0, 2);
    gate_wait(marker_period, 100.0);
    wait_beat(marker_period + 3, 20);
    fork
      forked_read(twiddle_address(2, 77, 1'b1));
    join_none
    #300;
    progress("axi_rst_n while a twiddle read waits");
    pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 25.0);
    after_release();
    read_expect(coef_address(7, 1'b0), coef_value(7, 1'b0), "COEF_I 7 in the first cycle after axi reset",
                mismatches);
    wait (forked_done);
    if (forked_response != ABORTED) begin
      fail($sformatf("window read cut by axi_rst_n answered %s", response_name(forked_response)));
    end
    read_expect(CONFIG0, 32'h0, "CONFIG0 after axi reset", mismatches);
    read_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after axi reset", mismatches);
    write_register(IRQ_ENABLE, 32'hFF);

    // axi_rst_n alone while a window write waits
    gate_arm(0, 4);
    gate_wait(marker_period, 100.0);
    fork
      forked_write(coef_address(3, 1'b1), 32'h00015555);
    join_none
    wait_request_started();
    repeat (2) @(posedge axi_clk);
    #0.3;
    progress("axi_rst_n while a coefficient write waits");
    pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 25.0);
    after_release();
    write_register(CONFIG2, register_value(CONFIG2));
    wait (forked_done);
    read_expect(coef_address(3, 1'b1), coef_value(3, 1'b1), "COEF_Q 3 after a cut write", mismatches);
    read_expect(CONFIG2, register_value(CONFIG2), "CONFIG2 written in the first cycle after axi reset", mismatches);
    write_register(IRQ_ENABLE, 32'hFF);

    // obs_rst_n alone in the middle of a capture
    gate_arm(0, 5);
    gate_wait(marker_period, 100.0);
    wait_beat(marker_period + 2, 200);
    progress("obs_rst_n during a capture");
    pulse_resets(1'b0, 1'b0, 1'b1, 1'b0, 25.0);
    gate_arm(0, 6);
    gate_wait(marker_period, 100.0);
    expect_irq_status(OBS_RESET | REPEAT, "after obs_rst_n during a capture");
    clear_irq_status(OBS_RESET | REPEAT);

    finish_run(DONE, 16, 400.0);
    if (mismatches > 0) begin
      fail($sformatf("%0d register reads differ around resets", mismatches));
    end
  endtask

  task automatic test_reset_length();
    int marker_period;
    int mismatches;
    logic [31:0] value;
    logic [31:0] config1;
    mismatches = 0;
    bring_up(20.0);
    load_scenario("rails");
    load_twiddle(1'b0, 0);
    prepare("rails");

    // core_rst_n at 20 ns in each cycle of the first word's crossing
    for (int k = 0; k < 4; k++) begin
      coef_valid_edges = 0;
      start_run(port_count);
      wait (coef_valid_edges > 0);
      repeat (k) @(posedge tx_clk);
      #0.2;
      pulse_resets(1'b1, 1'b0, 1'b0, 1'b0, 20.0);
      after_release();
      read_expect(coef_address(0, 1'b1), 32'h0, "COEF_Q 0 in the first cycle after core reset", mismatches);
      write_coefficients();
    end
    progress("core_rst_n at 20 ns during word crossings");

    // core_rst_n at 20 ns in each cycle of a window read's crossing
    for (int k = 0; k < 4; k++) begin
      fork
        forked_read(coef_address(5, 1'b0));
      join_none
      wait_request_started();
      repeat (k) @(posedge axi_clk);
      #0.3;
      pulse_resets(1'b1, 1'b0, 1'b0, 1'b0, 20.0);
      wait (forked_done);
      if (!(forked_response == int'(SLVERR) || (forked_response == int'(OKAY) && forked_data == coef_value(5, 1'b0)))) begin
        fail($sformatf("window read cut by core_rst_n in cycle %0d gave 0x%08h (%s)", k, forked_data, response_name(forked_response)));
      end
      after_release();
      read_expect(coef_address(5, 1'b0), 32'h0, "COEF_I 5 in the first cycle after core reset", mismatches);
      write_coefficients();
    end
    progress("core_rst_n at 20 ns during window crossings");

    // tx_rst_n at 20 ns in each cycle of a word crossing, chained over the resends
    start_run(port_count);
    for (int k = 0; k < 6; k++) begin
      coef_valid_edges = 0;
      wait (coef_valid_edges > 0);
      repeat (k) @(posedge tx_clk);
      #0.2;
      pulse_resets(1'b0, 1'b0, 1'b0, 1'b1, 20.0);
    end
    progress("tx_rst_n at 20 ns during word crossings");

    // obs_rst_n at 20 ns in each cycle of the capture marker's crossing
    for (int k = 0; k < 8; k++) begin
      gate_arm(0, k + 1);
      gate_wait(marker_period, 100.0);
      if (k > 0) begin
        expect_irq_status(OBS_RESET | REPEAT | TX_RESET, $sformatf("after obs_rst_n in cycle %0d of a marker crossing", k - 1));
        clear_irq_status(OBS_RESET | REPEAT);
      end
      wait_beat(marker_period + 2, 1);
      repeat (k) @(posedge obs_clk);
      #0.3;
      pulse_resets(1'b0, 1'b0, 1'b1, 1'b0, 20.0);
    end
    gate_arm(0, 9);
    gate_wait(marker_period, 100.0);
    expect_irq_status(OBS_RESET | REPEAT | TX_RESET, "after obs_rst_n in cycle 7 of a marker crossing");
    clear_irq_status(OBS_RESET | REPEAT);
    progress("obs_rst_n at 20 ns during marker crossings");

    // axi_rst_n at 20 ns in each cycle of a window read's crossing
    for (int k = 0; k < 6; k++) begin
      fork
        forked_read(coef_address(k, 1'b0));
      join_none
      wait_request_started();
      repeat (k) @(posedge axi_clk);
      #0.3;
      pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 20.0);
      after_release();
      read_expect(coef_address(k + 1, 1'b1), coef_value(k + 1, 1'b1), "COEF_Q in the first cycle after axi reset",
                  mismatches);
      wait (forked_done);
      if (!(forked_response == ABORTED || (forked_response == int'(OKAY) && forked_data == coef_value(k, 1'b0)))) begin
        fail($sformatf("window read cut by axi_rst_n in cycle %0d gave 0x%08h (%s)", k, forked_data, response_name(forked_response)));
      end
      write_register(IRQ_ENABLE, 32'hFF);
      #500;
    end
    progress("axi_rst_n at 20 ns during window crossings");
    finish_run(DONE, 16, 400.0);

    // All resets together at 20 ns from a random point of the next run
    for (int j = 0; j < COEFS; j++) begin
      expected_words[j] = {5'(j), coef_words[j]};
    end
    expected_words[COEFS] = {5'd0, perturbed(coef_words[0]), coef_words[0][17:0]};
    expected_count = COEFS + 1;
    sink_index = 0;
    write_register(CTRL, 32'h1);
    #(200 + random_below(3000));
    progress("all resets together for 20 ns");
    resend_allowed = 1'b1;
    pulse_resets(1'b1, 1'b1, 1'b1, 1'b1, 20.0);
    repeat (10) @(posedge obs_clk);
    read_expect(CONFIG0, 32'h0, "CONFIG0 after all resets", mismatches);
    expect_idle("after all resets");
    read_expect(coef_address(0, 1'b0), 32'h0, "COEF_I 0 after all resets", mismatches);
    read_register(IRQ_STATUS, value);
    if ((value & ~TX_RESET) != 0) begin
      fail($sformatf("IRQ_STATUS 0x%02h after all resets", value));
    end

    // ITERATIONS of zero sends the 24 words and ends
    write_registers();
    config1 = register_value(CONFIG1);
    write_register(CONFIG1, {16'h0, config1[15:0]});
    write_register(IRQ_STATUS, 32'hFF);
    start_run(COEFS);
    wait_words(COEFS, 50.0);
    read_register(IRQ_STATUS, value);
    #3000;
    read_register(IRQ_STATUS, value);
    if (value != DONE) begin
      fail($sformatf("IRQ_STATUS 0x%02h after a run of zero iterations", value));
    end
    check_port_complete();
    if (mismatches > 0) begin
      fail($sformatf("%0d register reads differ around resets", mismatches));
    end
  endtask

  // One bin, no averaging and three settle periods on the errorstop registers
  task automatic prepare_one_bin(input int repeat_limit);
    logic [31:0] config0;
    bring_up(40.0);
    load_twiddle(1'b0, 0);
    prepare("errorstop");
    config0 = register_value(CONFIG0);
    write_register(CONFIG0, {config0[31:8], 8'h00});
    write_register(CONFIG1, {16'd1, 8'(repeat_limit), 8'd3});
    write_register(IRQ_ENABLE, TIMEOUT);
    progress($sformatf("one bin, three settle periods, REPEAT_LIMIT %0d", repeat_limit));
  endtask

  // Report a missing event and stop
  task automatic missing_event(input string what, input string since);
    logic [31:0] status_bits;
    logic [31:0] status;
    read_register(IRQ_STATUS, status_bits);
    read_register(STATUS, status);
    fatal($sformatf("no %s in time after %s (IRQ_STATUS 0x%02h, STATUS 0x%08h, %0d words taken)", what, since, status_bits,
                    status, sink_index));
  endtask

  // Check a time in core cycles
  function automatic void check_interval(input string what, input int cycles, input int low, input int high);
    if (cycles < low || cycles > high) begin
      fail($sformatf("%s took %0d core cycles, expected %0d to %0d", what, cycles, low, high));
    end else begin
      progress($sformatf("%s took %0d core cycles", what, cycles));
    end
  endfunction

  // Check a stop at the repeat limit
  task automatic check_limit_stop(input int restore_index, input int failure_cycle, input int done_cycle);
    logic [31:0] status;
    int restore_cycle;
    if (sink_index != restore_index + 1) begin
      fail($sformatf("%0d words taken at DONE, expected %0d with the restore word", sink_index, restore_index + 1));
    end else begin
      restore_cycle = accept_cycle[restore_index];
      if (restore_cycle < failure_cycle - EVENT_SLACK || restore_cycle > done_cycle) begin
        fail($sformatf("restore word taken in core cycle %0d, outside the last failure (%0d) and DONE (%0d)",
                       restore_cycle, failure_cycle, done_cycle));
      end else begin
        progress($sformatf("restore word taken %0d core cycles after TIMEOUT reached irq", restore_cycle - failure_cycle));
      end
    end
    read_register(STATUS, status);
    if (status[0] || !status[1]) begin
      fail($sformatf("STATUS is 0x%08h after the stop, expected ERROR without BUSY", status));
    end
    check_port_complete();
  endtask

  task automatic test_obs_reset_hold();
    logic [31:0] status;
    int marker_period;
    int restore_index;
    int reset_cycle;
    int first_timeout;
    int second_timeout;
    int done_cycle;
    prepare_one_bin(2);
    restore_index = last_word_before(0, 1) + 1;
    start_run(restore_index + 1);

    // Take word 24 just after a marker
    gate_arm(0, 1);
    gate_wait(marker_period, 100.0);
    expect_irq_status(32'h0, "after measurement 0");

    // Assert obs_rst_n after the first settle marker and hold it
    wait_beat(marker_period + 1, BEATS / 2);
    avoid_edges();
    obs_rst_n = 1'b0;
    reset_cycle = core_cycle;
    progress("obs_rst_n asserted after the first settle marker of measurement 1, held");
    repeat (100) @(posedge core_clk);
    expect_irq_status(OBS_RESET | REPEAT, "after obs_rst_n in the settle");
    clear_irq_status(OBS_RESET | REPEAT);

    // Time the first timeout from the reset
    wait_irq(reset_cycle + TIMEOUT_CYCLES + EVENT_SLACK - core_cycle, first_timeout);
    if (first_timeout < 0) begin
      missing_event("TIMEOUT", "obs_rst_n held in the settle");
      return;
    end
    check_interval("obs_rst_n to the first TIMEOUT", first_timeout - reset_cycle, TIMEOUT_CYCLES, TIMEOUT_CYCLES + EVENT_SLACK);
    expect_irq_status(TIMEOUT | REPEAT, "after the first timeout");
    read_register(STATUS, status);
    if (!status[0] || status[1]) begin
      fail($sformatf("STATUS is 0x%08h after the first timeout, expected BUSY without ERROR", status));
    end
    if (sink_index != restore_index) begin
      fail($sformatf("%0d words taken after the first timeout, expected %0d", sink_index, restore_index));
    end
    clear_irq_status(TIMEOUT | REPEAT);

    // Time the second timeout, which reaches REPEAT_LIMIT
    wait_irq(first_timeout + TIMEOUT_CYCLES + EVENT_SLACK - core_cycle, second_timeout);
    if (second_timeout < 0) begin
      missing_event("second TIMEOUT", "the first");
      return;
    end
    check_interval("first TIMEOUT to the second", second_timeout - first_timeout, TIMEOUT_CYCLES, TIMEOUT_CYCLES + EVENT_SLACK);

    // Wait for DONE after the restore word
    write_register(IRQ_ENABLE, DONE);
    wait_irq(second_timeout + EVENT_SLACK - core_cycle, done_cycle);
    if (done_cycle < 0) begin
      missing_event("DONE", "the second TIMEOUT");
      return;
    end

    // Check the stop and its timing
    check_interval("obs_rst_n to DONE", done_cycle - reset_cycle, 2 * TIMEOUT_CYCLES, 2 * TIMEOUT_CYCLES + 2 * EVENT_SLACK);
    check_limit_stop(restore_index, second_timeout, done_cycle);
    expect_irq_status(DONE | ERROR | REPEAT | TIMEOUT, "after the stop");

    // Release the reset and run measurement 0 again
    avoid_edges();
    obs_rst_n = 1'b1;
    progress("obs_rst_n released");
    expect_idle("after obs_rst_n was released");
    clear_irq_status(32'hFF);
    start_run(restore_index);
    gate_arm(0, 1);
    gate_wait(marker_period, 100.0);
    expect_irq_status(32'h0, "after measurement 0 of the next run");
  endtask

  task automatic test_obs_reset_settle_start();
    logic [31:0] status_bits;
    int restore_index;
    int take_cycle;
    int timeout_cycle;
    int done_cycle;
    prepare_one_bin(1);
    restore_index = last_word_before(0, 1) + 1;
    hold_index = restore_index - 1;
    start_run(restore_index + 1);

    // Assert obs_rst_n while word 24 waits
    wait_offer(hold_index, 100.0);
    expect_irq_status(32'h0, "after measurement 0");
    avoid_edges();
    obs_rst_n = 1'b0;
    progress("obs_rst_n asserted while word 24 waits");

    // Release the word 2,000 core cycles later, so the settle begins in reset
    repeat (2000) @(posedge core_clk);
    hold_index = -1;
    wait_words(restore_index, 10.0);
    take_cycle = accept_cycle[restore_index - 1];
    progress("word 24 taken with obs_rst_n held");

    // Time the timeout from the word
    wait_irq(take_cycle + TIMEOUT_CYCLES + EVENT_SLACK - core_cycle, timeout_cycle);
    if (timeout_cycle < 0) begin
      missing_event("TIMEOUT", "a settle that began in reset");
      return;
    end
    check_interval("word 24 to TIMEOUT", timeout_cycle - take_cycle, TIMEOUT_CYCLES, TIMEOUT_CYCLES + EVENT_SLACK);

    // Wait for DONE after the restore word
    // A settle that begins in reset may report only TIMEOUT for its first failure and then needs a second
    // timeout to reach the limit, so the wait allows two timeouts.
    write_register(IRQ_ENABLE, DONE);
    wait_irq(take_cycle + 2 * TIMEOUT_CYCLES + 2 * EVENT_SLACK - core_cycle, done_cycle);
    if (done_cycle < 0) begin
      missing_event("DONE", "a settle that began in reset");
      return;
    end

    // Check the stop and the bits reported
    check_limit_stop(restore_index, timeout_cycle, done_cycle);
    read_register(IRQ_STATUS, status_bits);
    if ((status_bits & ~OBS_RESET) != (DONE | ERROR | REPEAT | TIMEOUT)) begin
      fail($sformatf("IRQ_STATUS is 0x%02h after the stop, expected 0x%02h with or without OBS_RESET", status_bits,
                     DONE | ERROR | REPEAT | TIMEOUT));
    end else begin
      progress($sformatf("IRQ_STATUS 0x%02h after the stop, OBS_RESET %0s", status_bits, status_bits[5] ? "reported" : "not reported"));
    end

    // Check DONE against the failures reported
    if (status_bits[5]) begin
      check_interval("word 24 to DONE", done_cycle - take_cycle, TIMEOUT_CYCLES, TIMEOUT_CYCLES + 2 * EVENT_SLACK);
    end else begin
      check_interval("word 24 to DONE", done_cycle - take_cycle, 2 * TIMEOUT_CYCLES, 2 * TIMEOUT_CYCLES + 2 * EVENT_SLACK);
    end

    // Release the reset with the block idle
    avoid_edges();
    obs_rst_n = 1'b1;
    repeat (8) @(posedge obs_clk);
    expect_idle("after obs_rst_n was released");
    expect_irq_status(status_bits, "after obs_rst_n was released");
  endtask

  task automatic test_repeat_timing();
    logic [31:0] config0;
    logic [31:0] config1;
    int marker_period;
    int settle_periods;
    int capture_periods;
    int correlation_cycles;
    int period_low;
    int period_high;
    int latency;
    int release_cycle;
    int early_cycle;
    int first_restore;
    int second_restore;
    prepare_one_bin(4);
    first_restore = last_word_before(0, 1) + 1;
    second_restore = last_word_before(0, 2) + 1;
    start_run(last_word_before(0, 3) + 1);

    // Derive the loop timing from the registers
    read_register(CONFIG0, config0);
    read_register(CONFIG1, config1);
    settle_periods = int'(config1[7:0]);
    capture_periods = 1 << int'(config0[7:4]);
    correlation_cycles = SAMPLES * ((int'(config0[3:0]) + 4) / 4);
    period_low = int'(longint'(BEATS) * obs_period_ps / core_period_ps);
    period_high = period_low + 1;

    // Allow 128 core cycles for the FIFO and port crossings and the correlation pipeline, whose latencies the
    // interface leaves free. Only the upper bounds use it.
    latency = 4 * EVENT_SLACK;

    // Take word 24 just after a marker
    gate_arm(0, 1);
    gate_wait(marker_period, 100.0);
    expect_irq_status(32'h0, "after measurement 0");

    // Pulse obs_rst_n after the second settle marker of measurement 1
    gate_arm(0, 2);
    wait_beat(marker_period + 2, 64);
    pulse_resets(1'b0, 1'b0, 1'b1, 1'b0, 20.0);
    release_cycle = core_cycle;
    progress("obs_rst_n pulsed for 20 ns between the second and third settle markers");
    repeat (100) @(posedge core_clk);
    expect_irq_status(OBS_RESET | REPEAT, "after obs_rst_n in the settle");
    clear_irq_status(OBS_RESET | REPEAT);

    // Time the restarted settle by the word after measurement 1
    // Every settle marker counted must be written after the release, so the capture closes at least
    // settle_periods + capture_periods periods after it, and at most one period later.
    wait_words(first_restore + 1, 100.0);
    check_interval("obs_rst_n release to the word after measurement 1", accept_cycle[first_restore] - release_cycle,
                   (settle_periods + capture_periods) * period_low + correlation_cycles,
                   (settle_periods + capture_periods + 1) * period_high + correlation_cycles + latency);

    // Fail the capture of measurement 2 with an early marker
    gate_wait(marker_period, 100.0);
    early_marker_period = marker_period + settle_periods + 1;
    wait_beat(early_marker_period, EARLY_BEAT + 1);
    early_cycle = core_cycle;
    progress($sformatf("early marker in period %0d, the first of the capture", early_marker_period));

    // Time the repeated capture by the word after measurement 2
    // The repeat opens at the first marker after the drain, with no settle in between.
    wait_words(second_restore + 2, 100.0);
    check_interval("early marker to the word after measurement 2", accept_cycle[second_restore] - early_cycle,
                   capture_periods * period_low + correlation_cycles,
                   (capture_periods + 1) * period_high + correlation_cycles + latency);
    expect_irq_status(PERIOD | REPEAT, "after the repeated capture");
    check_port_complete();
  endtask

  // Watchdog
  initial begin : watchdog
    real limit_us;
    #1;
    limit_us = test_name == "workload" ? 1500.0 : 900.0;
    #(limit_us * 1000.0);
    fatal($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
  end

  // Main sequence
  initial begin : main
    #0.05;
    progress($sformatf("seed %0d, core_clk %0.5f ns", seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_length": test_reset_length();
      "capture_errors": test_capture_errors();
      "windows": test_windows();
      "error_stop": test_error_stop();
      "obs_reset_hold": test_obs_reset_hold();
      "obs_reset_settle_start": test_obs_reset_settle_start();
      "repeat_timing": test_repeat_timing();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    #100;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
