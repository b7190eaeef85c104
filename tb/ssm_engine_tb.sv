// ======================================================================
// ssm_engine_tb.sv
// Self-checking testbench of the engine top level
// ======================================================================

module ssm_engine_tb;

  // ------------------------------------------------------------------
  // Options
  // ------------------------------------------------------------------
  string  test_name;
  real    period_ns;
  longint watchdog;
  int     drain;
  longint measure_base;
  int     measure_chunks;
  int     measure_from;
  int     measure_to;
  int     measure_limit;
  int     first_expected;

  task automatic load_meta();
    string  path;
    string  line;
    string  key;
    longint value;
    int     handle;
    path = $sformatf("tests/cases/%s/meta.hex", test_name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      bench_errors++;
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "/" || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %h", key, value) != 2)
        continue;
      case (key)
        "watchdog":       watchdog       = value;
        "drain":          drain          = int'(value);
        "measure_base":   measure_base   = value;
        "measure_chunks": measure_chunks = int'(value);
        "measure_from":   measure_from   = int'(value);
        "measure_to":     measure_to     = int'(value);
        "measure_limit":  measure_limit  = int'(value);
        "first_accesses": first_expected = int'(value);
        default: begin
          $display("ERROR: %s: unknown key %s", path, key);
          bench_errors++;
        end
      endcase
    end
    $fclose(handle);
  endtask

  // ------------------------------------------------------------------
  // Clock, reset and cycle count
  // ------------------------------------------------------------------
  logic   clk;
  logic   rst_n;
  longint cycle;
  int     epoch;
  int     bench_errors;
  logic   reset_request;
  int     reset_length;
  int     reset_override;
  bit     port_resets;
  int     port_window;
  logic   cmd_cut_offer;
  logic   cmd_cut_available;
  logic   cpl_cut_ready;
  int     resets_requested;
  int     port_cuts [7];
  int     least_port_cuts [7];

  // Options come first, because the clock and reset take their period.
  initial begin
    bench_errors   = 0;
    watchdog       = 200000;
    drain          = 128;
    measure_base   = 0;
    measure_chunks = 0;
    measure_from   = 0;
    measure_to     = 0;
    measure_limit  = 0;
    first_expected = -1;
    rst_n          = 1'b1;
    clk            = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    load_meta();
    if ($value$plusargs("watchdog=%d", watchdog))
      $display("bench: watchdog set to %0d cycles", watchdog);
    if (!$value$plusargs("reset_cycles=%d", reset_override))
      reset_override = -1;
    port_resets = $test$plusargs("port_resets");
    if (!$value$plusargs("port_window=%d", port_window))
      port_window = 64;
    cmd_cut_offer    = 1'b0;
    cpl_cut_ready    = 1'b0;
    resets_requested = 0;
    foreach (port_cuts[port]) begin
      port_cuts[port]       = 0;
      least_port_cuts[port] = 0;
    end
    $display("bench: test %s, clock period %0.3f ns, watchdog %0d cycles", test_name, period_ns, watchdog);
    fork
      run_clock();
      run_reset();
    join_none
  end

  task automatic run_clock();
    #(0.5 * period_ns * 1ns);
    forever begin
      clk = 1'b1;
      #(0.5 * period_ns * 1ns);
      clk = 1'b0;
      #(0.5 * period_ns * 1ns);
    end
  endtask

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial epoch = -1;
  always @(negedge rst_n)
    epoch <= epoch + 1;

  // Reset falls a quarter period after an edge and rises half a period
  // after one, so both sides of the asynchronous assertion are seen.
  // The design's assertions wait for the first reset to reach every
  // register. The tiles register their reset twice, so their checks would
  // otherwise compare the random start values of the first cycles.
  //
  // With +port_resets a requested reset waits up to port_window cycles for
  // a transfer at a port that no least reset has cut yet, and falls inside
  // it. The bench's own side makes the stream transfers: the sender offers
  // the word it will send first after the reset, and the receiver raises
  // its ready under a waiting record, in that cycle alone.
  localparam int LEAST_RESET = 2;
  localparam int PORT_AR  = 0;
  localparam int PORT_R   = 1;
  localparam int PORT_AW  = 2;
  localparam int PORT_W   = 3;
  localparam int PORT_B   = 4;
  localparam int PORT_CMD = 5;
  localparam int PORT_CPL = 6;

  function automatic string port_name(int port);
    case (port)
      PORT_AR:  return "AR";
      PORT_R:   return "R";
      PORT_AW:  return "AW";
      PORT_W:   return "W";
      PORT_B:   return "B";
      PORT_CMD: return "command";
      default:  return "completion";
    endcase
  endfunction

  function automatic string port_list(logic [6:0] ports);
    string text;
    text = "";
    for (int port = 0; port < 7; port++)
      if (ports[port])
        text = {text, text == "" ? "" : " ", port_name(port)};
    return text == "" ? "no port" : text;
  endfunction

  // Transfers that the pins show now
  function automatic logic [6:0] port_transfers();
    logic [6:0] ports;
    ports[PORT_AR]  = m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1;
    ports[PORT_R]   = m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1;
    ports[PORT_AW]  = m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1;
    ports[PORT_W]   = m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1;
    ports[PORT_B]   = m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1;
    ports[PORT_CMD] = s_axis_cmd_tvalid === 1'b1 && s_axis_cmd_tready === 1'b1;
    ports[PORT_CPL] = m_axis_cpl_tvalid === 1'b1 && m_axis_cpl_tready === 1'b1;
    return ports;
  endfunction

  // Transfers that the pins show or the bench's stream side can make
  function automatic logic [6:0] port_chances();
    logic [6:0] ports;
    ports = port_transfers();
    ports[PORT_CMD] |= s_axis_cmd_tready === 1'b1 && cmd_cut_available;
    ports[PORT_CPL] |= m_axis_cpl_tvalid === 1'b1;
    return ports;
  endfunction

  function automatic logic [6:0] ports_uncut();
    logic [6:0] ports;
    for (int port = 0; port < 7; port++)
      ports[port] = least_port_cuts[port] == 0;
    return ports;
  endfunction

  // Outputs fall with rst_n, before the next edge
  task automatic check_fall();
    #(0.1 * period_ns * 1ns);
    if (!rst_n && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axi_awvalid !== 1'b0
        || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0 || s_axis_cmd_tready !== 1'b0
        || m_axis_cpl_tvalid !== 1'b0)) begin
      $display("ERROR: cycle %0d: handshake outputs not all 0 after rst_n fell: arvalid %b rready %b awvalid %b wvalid %b bready %b cmd tready %b cpl tvalid %b",
               cycle, m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
               s_axis_cmd_tready, m_axis_cpl_tvalid);
      bench_errors++;
    end
  endtask

  task automatic run_reset();
    $assertoff;
    #(0.25 * period_ns * 1ns);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    $asserton;
    #(0.5 * period_ns * 1ns);
    rst_n = 1'b1;
    forever begin
      @(posedge clk);
      if (reset_request) begin
        int         edges;
        int         waited;
        logic [6:0] wanted;
        logic [6:0] cut;
        edges = reset_override >= 0 ? reset_override : reset_length;
        resets_requested++;
        if (port_resets && ports_uncut() != 0) begin
          waited = 0;
          #(0.1 * period_ns * 1ns);
          wanted = port_chances() & ports_uncut();
          while (wanted == 0 && waited < port_window) begin
            @(posedge clk);
            #(0.1 * period_ns * 1ns);
            waited++;
            wanted = port_chances() & ports_uncut();
          end
          cmd_cut_offer = wanted[PORT_CMD];
          cpl_cut_ready = wanted[PORT_CPL];
          #(0.15 * period_ns * 1ns);
        end else begin
          waited = 0;
          #(0.25 * period_ns * 1ns);
        end
        cut = port_transfers();
        rst_n = 1'b0;
        cmd_cut_offer = 1'b0;
        cpl_cut_ready = 1'b0;
        for (int port = 0; port < 7; port++) begin
          if (cut[port]) begin
            port_cuts[port]++;
            if (edges == LEAST_RESET)
              least_port_cuts[port]++;
          end
        end
        $display("bench: cycle %0d: reset asserted for %0d cycles%s, during transfers at %s", cycle, edges,
                 waited > 0 ? $sformatf(" after %0d cycles", waited) : "", port_list(cut));
        check_fall();
        repeat (edges) @(posedge clk);
        #(0.5 * period_ns * 1ns);
        rst_n = 1'b1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Engine
  // ------------------------------------------------------------------
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [63:0]  s_axis_cmd_tdata;
  logic         s_axis_cmd_tlast;
  logic         s_axis_cmd_tvalid;
  logic         s_axis_cmd_tready;
  logic [31:0]  m_axis_cpl_tdata;
  logic         m_axis_cpl_tlast;
  logic         m_axis_cpl_tvalid;
  logic         m_axis_cpl_tready;
  logic [23:0]  scan_out;

  ssm_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .s_axis_cmd_tdata  (s_axis_cmd_tdata),
    .s_axis_cmd_tlast  (s_axis_cmd_tlast),
    .s_axis_cmd_tvalid (s_axis_cmd_tvalid),
    .s_axis_cmd_tready (s_axis_cmd_tready),
    .m_axis_cpl_tdata  (m_axis_cpl_tdata),
    .m_axis_cpl_tlast  (m_axis_cpl_tlast),
    .m_axis_cpl_tvalid (m_axis_cpl_tvalid),
    .m_axis_cpl_tready (m_axis_cpl_tready),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (24'd0),
    .scan_out          (scan_out)
  );

  // ------------------------------------------------------------------
  // Memory, command stream and completion stream
  // ------------------------------------------------------------------
  int   reads_pending;
  int   writes_pending;
  logic read_in_burst;
  logic state_write_active;
  int   records_received;
  logic records_done;
  int   cpl_mode;
  logic stream_done;
  int   stream_position;
  int   memory_errors;
  int   driver_errors;
  int   monitor_errors;
  int   protocol_errors;
  int   first_accesses;
  int   least_first_accesses;
  int   opened [7];
  int   opened_taken [7];

  ssm_axi_memory memory (
    .clk                (clk),
    .rst_n              (rst_n),
    .epoch              (epoch),
    .cycle              (cycle),
    .arid               (m_axi_arid),
    .araddr             (m_axi_araddr),
    .arlen              (m_axi_arlen),
    .arsize             (m_axi_arsize),
    .arburst            (m_axi_arburst),
    .arvalid            (m_axi_arvalid),
    .arready            (m_axi_arready),
    .rid                (m_axi_rid),
    .rdata              (m_axi_rdata),
    .rresp              (m_axi_rresp),
    .rlast              (m_axi_rlast),
    .rvalid             (m_axi_rvalid),
    .rready             (m_axi_rready),
    .awid               (m_axi_awid),
    .awaddr             (m_axi_awaddr),
    .awlen              (m_axi_awlen),
    .awsize             (m_axi_awsize),
    .awburst            (m_axi_awburst),
    .awvalid            (m_axi_awvalid),
    .awready            (m_axi_awready),
    .wdata              (m_axi_wdata),
    .wstrb              (m_axi_wstrb),
    .wlast              (m_axi_wlast),
    .wvalid             (m_axi_wvalid),
    .wready             (m_axi_wready),
    .bid                (m_axi_bid),
    .bresp              (m_axi_bresp),
    .bvalid             (m_axi_bvalid),
    .bready             (m_axi_bready),
    .reads_pending      (reads_pending),
    .writes_pending     (writes_pending),
    .read_in_burst      (read_in_burst),
    .state_write_active (state_write_active),
    .errors             (memory_errors)
  );

  ssm_cmd_driver driver (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .tdata              (s_axis_cmd_tdata),
    .tlast              (s_axis_cmd_tlast),
    .tvalid             (s_axis_cmd_tvalid),
    .tready             (s_axis_cmd_tready),
    .records_received   (records_received),
    .reads_pending      (reads_pending),
    .writes_pending     (writes_pending),
    .read_in_burst      (read_in_burst),
    .state_write_active (state_write_active),
    .cpl_tvalid         (m_axis_cpl_tvalid),
    .cpl_tready         (m_axis_cpl_tready),
    .reset_request      (reset_request),
    .reset_length       (reset_length),
    .cut_offer          (cmd_cut_offer),
    .cut_available      (cmd_cut_available),
    .cpl_mode           (cpl_mode),
    .stream_done        (stream_done),
    .position           (stream_position),
    .errors             (driver_errors)
  );

  ssm_cpl_monitor monitor (
    .clk                (clk),
    .rst_n              (rst_n),
    .epoch              (epoch),
    .cycle              (cycle),
    .cpl_tdata          (m_axis_cpl_tdata),
    .cpl_tlast          (m_axis_cpl_tlast),
    .cpl_tvalid         (m_axis_cpl_tvalid),
    .cpl_tready         (m_axis_cpl_tready),
    .cpl_mode           (cpl_mode),
    .cut_ready          (cpl_cut_ready),
    .cmd_tdata          (s_axis_cmd_tdata),
    .cmd_tlast          (s_axis_cmd_tlast),
    .cmd_tvalid         (s_axis_cmd_tvalid),
    .cmd_tready         (s_axis_cmd_tready),
    .records_received   (records_received),
    .records_done       (records_done),
    .errors             (monitor_errors)
  );

  ssm_protocol_checker protocol (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .arid               (m_axi_arid),
    .araddr             (m_axi_araddr),
    .arlen              (m_axi_arlen),
    .arsize             (m_axi_arsize),
    .arburst            (m_axi_arburst),
    .arvalid            (m_axi_arvalid),
    .arready            (m_axi_arready),
    .rvalid             (m_axi_rvalid),
    .rready             (m_axi_rready),
    .awid               (m_axi_awid),
    .awaddr             (m_axi_awaddr),
    .awlen              (m_axi_awlen),
    .awsize             (m_axi_awsize),
    .awburst            (m_axi_awburst),
    .awvalid            (m_axi_awvalid),
    .awready            (m_axi_awready),
    .wdata              (m_axi_wdata),
    .wstrb              (m_axi_wstrb),
    .wlast              (m_axi_wlast),
    .wvalid             (m_axi_wvalid),
    .wready             (m_axi_wready),
    .bvalid             (m_axi_bvalid),
    .bready             (m_axi_bready),
    .cmd_tvalid         (s_axis_cmd_tvalid),
    .cmd_tready         (s_axis_cmd_tready),
    .cpl_tdata          (m_axis_cpl_tdata),
    .cpl_tlast          (m_axis_cpl_tlast),
    .cpl_tvalid         (m_axis_cpl_tvalid),
    .cpl_tready         (m_axis_cpl_tready),
    .first_accesses     (first_accesses),
    .least_first_accesses (least_first_accesses),
    .opened             (opened),
    .opened_taken       (opened_taken),
    .errors             (protocol_errors)
  );

  // ------------------------------------------------------------------
  // Throughput
  // ------------------------------------------------------------------
  // A chunk ends at the cycle in which the last beat of its outputs is
  // accepted on the write data channel, whatever its token. The figure
  // is the span from the end of chunk measure_from to the end of chunk
  // measure_to, divided by the chunks between them and rounded up. With
  // the first group of eight as warm-up, chunks 7 and 23 bound the last
  // two groups, so every pass, scan and group change is counted once.
  task automatic measure();
    longint ends[];
    longint span;
    int     chunk_cycles;
    ends = new[measure_chunks];
    for (int chunk = 0; chunk < measure_chunks; chunk++) begin
      ends[chunk] = memory.last_write(measure_base + 128 * chunk, 128);
      if (ends[chunk] < 0)
        $display("bench: chunk %0d has no outputs", chunk);
      else if (chunk > 0 && ends[chunk - 1] >= 0)
        $display("bench: chunk %0d outputs complete at cycle %0d, %0d after the previous chunk",
                 chunk, ends[chunk], ends[chunk] - ends[chunk - 1]);
      else
        $display("bench: chunk %0d outputs complete at cycle %0d", chunk, ends[chunk]);
    end
    if (ends[measure_from] < 0 || ends[measure_to] < 0) begin
      $display("ERROR: throughput not measured, a chunk has no outputs");
      bench_errors++;
      return;
    end
    span = ends[measure_to] - ends[measure_from];
    chunk_cycles = int'((span + (measure_to - measure_from) - 1) / (measure_to - measure_from));
    $display("bench: %0d cycles over chunks %0d to %0d, %0d cycles a chunk",
             span, measure_from + 1, measure_to, chunk_cycles);
    if (test_name == "workload") begin
      $display("FIGURE chunk_cycles %0d", chunk_cycles);
      $display("FIGURE tile_columns 4");
      $display("FIGURE steady_from_ns %0.1f", (ends[measure_from] + 0.5) * period_ns);
      $display("FIGURE steady_to_ns %0.1f", (ends[measure_to] + 0.5) * period_ns);
    end else begin
      $display("FIGURE %s_chunk_cycles %0d", test_name, chunk_cycles);
    end
    if (measure_limit > 0 && chunk_cycles > measure_limit) begin
      $display("ERROR: %0d cycles a chunk, over the limit of %0d", chunk_cycles, measure_limit);
      bench_errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // Read pacing
  // ------------------------------------------------------------------
  // In a pass-two load, x and C are read four x beats to one C beat, with
  // C at most one C burst ahead and x at most one x burst ahead (engine
  // specification, section 6.1). A load's C stream is its 32 C beats, and
  // its first C burst comes ahead of its first x burst.
  localparam int C_LOAD_BEATS = 32;
  localparam int C_LEAD_LIMIT = 8;
  localparam int X_LEAD_LIMIT = 4;

  int pacing_c_beats;
  int pacing_x_beats;
  int pacing_checks;
  int pacing_c_lead;
  int pacing_x_lead;
  int pacing_reads;

  initial begin
    pacing_c_beats = C_LOAD_BEATS;
    pacing_x_beats = 0;
    pacing_checks  = 0;
    pacing_c_lead  = -1000;
    pacing_x_lead  = -1000;
    pacing_reads   = 0;
  end

  always @(posedge clk) begin
    int lead;
    if (!rst_n) begin
      pacing_c_beats = C_LOAD_BEATS;
      pacing_x_beats = 0;
    end else if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      pacing_reads++;
      if (m_axi_arid == 4'd2) begin
        if (pacing_c_beats >= C_LOAD_BEATS) begin
          pacing_c_beats = 0;
          pacing_x_beats = 0;
        end
        pacing_c_beats += int'(m_axi_arlen) + 1;
        lead = 4 * pacing_c_beats - pacing_x_beats;
        pacing_checks++;
        if (lead > pacing_c_lead)
          pacing_c_lead = lead;
        if (lead > C_LEAD_LIMIT) begin
          $display("ERROR: cycle %0d: C read at 0x%010h ahead of x by %0d x beats (%0d C beats, %0d x beats of the load), over %0d",
                   cycle, m_axi_araddr, lead, pacing_c_beats, pacing_x_beats, C_LEAD_LIMIT);
          bench_errors++;
        end
      end else if (m_axi_arid == 4'd0) begin
        pacing_x_beats += int'(m_axi_arlen) + 1;
        if (pacing_c_beats < C_LOAD_BEATS) begin
          lead = pacing_x_beats - 4 * pacing_c_beats;
          pacing_checks++;
          if (lead > pacing_x_lead)
            pacing_x_lead = lead;
          if (lead > X_LEAD_LIMIT) begin
            $display("ERROR: cycle %0d: x read at 0x%010h ahead of C by %0d x beats (%0d C beats, %0d x beats of the load), over %0d",
                     cycle, m_axi_araddr, lead, pacing_c_beats, pacing_x_beats, X_LEAD_LIMIT);
            bench_errors++;
          end
        end
      end
    end
  end

  task automatic report_pacing();
    $display("bench: read pacing checked at %0d of %0d reads, in pass-two loads, C ahead by %0d x beats at most, x ahead by %0d",
             pacing_checks, pacing_reads, pacing_c_lead, pacing_x_lead);
    if (pacing_checks == 0 && pacing_reads > 0) begin
      $display("ERROR: %0d reads, but no x or C read of a pass-two load was checked for pacing", pacing_reads);
      bench_errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // End of run and verdict
  // ------------------------------------------------------------------
  function automatic int error_total();
    return bench_errors + memory_errors + driver_errors + monitor_errors + protocol_errors;
  endfunction

  function automatic bit quiet();
    return stream_done && records_done && reads_pending == 0 && writes_pending == 0;
  endfunction

  task automatic finish_run();
    memory.final_check();
    monitor.final_check();
    report_pacing();
    if (measure_chunks > 0)
      measure();
    if (resets_requested > 0) begin
      $display("bench: %0d resets requested, %0d of the least length followed by a command word taken at edge 6",
               resets_requested, least_first_accesses);
      for (int port = 0; port < 7; port++)
        $display("bench: %0d resets asserted during a transfer at %s, %0d of them of the least length",
                 port_cuts[port], port_name(port), least_port_cuts[port]);
      for (int port = 0; port < 7; port++)
        $display("bench: %s output 1 after %0d resets, with a transfer in its first such cycle after %0d",
                 port_name(port), opened[port], opened_taken[port]);
    end

    // Port resets: every port cut, and a transfer in the first cycle of
    // each output at 1 after a reset, but at R and B, whose memory side has
    // no response to give then
    if (port_resets) begin
      for (int port = 0; port < 7; port++) begin
        if (least_port_cuts[port] == 0) begin
          $display("ERROR: no reset of the least length asserted during a transfer at %s", port_name(port));
          bench_errors++;
        end
      end
      foreach (opened[port]) begin
        if (port == PORT_R || port == PORT_B)
          continue;
        if (opened_taken[port] == 0) begin
          $display("ERROR: %s output 1 after %0d resets, with a transfer in its first such cycle after %0d",
                   port_name(port), opened[port], opened_taken[port]);
          bench_errors++;
        end
      end
    end
    if (first_expected >= 0) begin
      $display("bench: %0d resets followed by a command word taken in the first ready cycle", first_accesses);
      if (first_accesses != first_expected) begin
        $display("ERROR: %0d resets followed by a command word taken in the first ready cycle, expected %0d",
                 first_accesses, first_expected);
        bench_errors++;
      end
    end
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d cycles, %0d errors (memory %0d, stream %0d, completion %0d, protocol %0d, bench %0d)",
             cycle, error_total(), memory_errors, driver_errors, monitor_errors, protocol_errors, bench_errors);
    if (error_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_total(), test_name);
    $finish;
  endtask

  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      if (quiet()) begin
        repeat (drain) @(posedge clk);
        if (quiet())
          finish_run();
      end
      if (error_total() > 50 + 4 * memory.message_limit) begin
        $display("ERROR: cycle %0d: too many errors, run stopped", cycle);
        finish_run();
      end
    end
  end

  // A run that moves nothing on any port for idle_limit cycles has hung,
  // so it stops there instead of at the watchdog.
  longint last_progress;
  int     idle_limit;

  initial begin
    last_progress = 0;
    if (!$value$plusargs("idle_limit=%d", idle_limit))
      idle_limit = 5000;
  end

  always @(posedge clk) begin
    if ((m_axi_arvalid && m_axi_arready) || (m_axi_rvalid && m_axi_rready) || (m_axi_awvalid && m_axi_awready)
        || (m_axi_wvalid && m_axi_wready) || (m_axi_bvalid && m_axi_bready)
        || (s_axis_cmd_tvalid && s_axis_cmd_tready) || (m_axis_cpl_tvalid && m_axis_cpl_tready) || !rst_n)
      last_progress <= cycle;
    if (!stream_done || !records_done) begin
      if (cycle - last_progress > idle_limit && cycle > 1000) begin
        $display("ERROR: cycle %0d: no transfer on any port for %0d cycles, stream at operation %0d, %0d records, %0d reads and %0d writes pending",
                 cycle, idle_limit, stream_position, records_received, reads_pending, writes_pending);
        bench_errors++;
        finish_run();
      end
    end else begin
      last_progress <= cycle;
    end
  end

  always @(posedge clk) begin
    if (cycle == watchdog) begin
      $display("ERROR: cycle %0d: watchdog time-out, stream at operation %0d (done %0d), %0d records, %0d reads and %0d writes pending",
               cycle, stream_position, stream_done, records_received, reads_pending, writes_pending);
      bench_errors++;
      finish_run();
    end
  end

endmodule
