// ======================================================================
// ssm_axi_memory.sv
// AXI4 slave memory model with checks
// ======================================================================

module ssm_axi_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  int            epoch,
  input  longint        cycle,

  input  logic [3:0]    arid,
  input  logic [39:0]   araddr,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  input  logic [1:0]    arburst,
  input  logic          arvalid,
  output logic          arready,

  output logic [3:0]    rid,
  output logic [511:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast,
  output logic          rvalid,
  input  logic          rready,

  input  logic [3:0]    awid,
  input  logic [39:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic [2:0]    awsize,
  input  logic [1:0]    awburst,
  input  logic          awvalid,
  output logic          awready,

  input  logic [511:0]  wdata,
  input  logic [63:0]   wstrb,
  input  logic          wlast,
  input  logic          wvalid,
  output logic          wready,

  output logic [3:0]    bid,
  output logic [1:0]    bresp,
  output logic          bvalid,
  input  logic          bready,

  output int            reads_pending,
  output int            writes_pending,
  output logic          read_in_burst,
  output logic          state_write_active,
  output int            errors
);

  int message_limit;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ------------------------------------------------------------------
  // Options
  // ------------------------------------------------------------------
  string       test_name;
  int          latency;
  int          write_latency;
  int          stall_percent;
  int          reorder;
  int          jitter;
  bit          trace;
  int          wstall_at;
  int          wstall_length;
  int unsigned seed;
  int unsigned random_state;

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------
  bit [511:0] memory         [longint];
  bit [63:0]  written        [longint];
  int         written_epoch  [longint];
  longint     written_cycle  [longint];
  bit [511:0] expect_data    [longint];
  bit [63:0]  expect_check   [longint];
  bit [63:0]  expect_compare [longint];
  bit [63:0]  expect_allow   [longint];
  int         expect_epoch   [longint];
  bit         read_error     [longint];
  bit         write_error    [longint];

  typedef struct {
    int     id;
    longint beat;
    int     beats;
    longint due;
  } read_burst_t;

  typedef struct {
    int     id;
    longint beat;
    int     beats;
    int     done;
    bit     error;
  } write_burst_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  strobe;
    bit         last;
  } write_beat_t;

  typedef struct {
    int     id;
    bit     error;
    longint due;
  } response_t;

  typedef struct {
    longint first;
    longint beats;
    int     tag;
    int     kind;
  } region_t;

  region_t      regions[$];
  read_burst_t  read_queue[$];
  read_burst_t  read_active;
  int           read_sent;
  bit           read_busy;
  write_burst_t address_queue[$];
  write_beat_t  data_queue[$];
  response_t    response_queue[$];
  longint       wstall_end;
  int           beats_written;
  int           beats_accepted;
  int           bursts_read;
  int           beats_read;
  int           mismatch_count;
  int           protocol_count;
  int           partial_compared;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit stall();
    return stall_percent > 0 && (next_random() % 100) < stall_percent;
  endfunction

  function automatic void protocol_error(string text);
    errors++;
    protocol_count++;
    if (protocol_count <= message_limit)
      $display("ERROR: cycle %0d: memory: %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------
  function automatic int open_case(string name);
    string path;
    int    handle;
    path = $sformatf("tests/cases/%s/%s", test_name, name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      errors++;
    end
    return handle;
  endfunction

  function automatic bit skip_line(string line);
    return line.len() < 2 || line[0] == "/" || line[0] == "#";
  endfunction

  task automatic load_memory();
    int         handle;
    string      line;
    longint     beat;
    bit [511:0] data;
    handle = open_case("memory.hex");
    if (handle == 0)
      return;
    while ($fgets(line, handle)) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h %h", beat, data) == 2)
        memory[beat] = data;
    end
    $fclose(handle);
  endtask

  task automatic load_expect();
    int         handle;
    string      line;
    longint     beat;
    int         beat_epoch;
    bit [63:0]  check;
    bit [63:0]  compare;
    bit [63:0]  allow;
    bit [511:0] data;
    handle = open_case("expect.hex");
    if (handle == 0)
      return;
    while ($fgets(line, handle)) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h %h %h %h %h %h", beat, beat_epoch, check, compare, allow, data) == 6) begin
        expect_data[beat]    = data;
        expect_check[beat]   = check;
        expect_compare[beat] = compare | check;
        expect_allow[beat]   = allow;
        expect_epoch[beat]   = beat_epoch;
      end else begin
        $display("ERROR: expect.hex: cannot read line '%s'", line);
        errors++;
      end
    end
    $fclose(handle);
  endtask

  task automatic load_regions();
    int     handle;
    string  line;
    longint first;
    longint beats;
    int     tag;
    int     kind;
    handle = open_case("regions.hex");
    if (handle == 0)
      return;
    while ($fgets(line, handle)) begin
      region_t region;
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h %h %h %h", first, beats, tag, kind) == 4) begin
        region.first = first;
        region.beats = beats;
        region.tag   = tag;
        region.kind  = kind;
        regions.push_back(region);
      end
    end
    $fclose(handle);
  endtask

  // Name the output value at a beat half, for messages.
  function automatic string locate(longint beat, int half);
    foreach (regions[i]) begin
      longint offset;
      if (beat < regions[i].first || beat >= regions[i].first + regions[i].beats)
        continue;
      offset = 64 * (beat - regions[i].first) + 32 * half;
      if (regions[i].kind == 0)
        return $sformatf("command 0x%04h y chunk %0d token %0d p %0d..%0d", regions[i].tag,
                         offset / 8192, (offset / 128) % 64, (offset % 128) / 2, (offset % 128) / 2 + 15);
      return $sformatf("command 0x%04h final state n %0d p %0d..%0d", regions[i].tag,
                       offset / 256, (offset % 256) / 4, (offset % 256) / 4 + 7);
    end
    return "no output region";
  endfunction

  task automatic load_errors();
    int     handle;
    string  line;
    int     kind;
    longint beat;
    handle = open_case("errors.hex");
    if (handle == 0)
      return;
    while ($fgets(line, handle)) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h %h", kind, beat) == 2) begin
        if (kind == 0)
          read_error[beat] = 1'b1;
        else
          write_error[beat] = 1'b1;
      end
    end
    $fclose(handle);
  endtask

  initial begin
    if (!$value$plusargs("messages=%d", message_limit))
      message_limit = 8;
    errors           = 0;
    mismatch_count   = 0;
    protocol_count   = 0;
    partial_compared = 0;
    beats_written    = 0;
    beats_accepted   = 0;
    bursts_read      = 0;
    beats_read       = 0;
    wstall_end       = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("latency=%d", latency))
      latency = 128;
    if (!$value$plusargs("write_latency=%d", write_latency))
      write_latency = 24;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("reorder=%d", reorder))
      reorder = 1;
    if (!$value$plusargs("jitter=%d", jitter))
      jitter = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("wstall_at=%d", wstall_at))
      wstall_at = 0;
    if (!$value$plusargs("wstall_length=%d", wstall_length))
      wstall_length = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (latency < 2)
      latency = 2;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0193);
    if (random_state == 0)
      random_state = 1;
    load_memory();
    load_expect();
    load_regions();
    load_errors();
    $display("memory: %0d beats loaded, %0d expected, read latency %0d (+0..%0d), stall %0d%%, reorder %0d",
             memory.num(), expect_check.num(), latency, jitter, stall_percent, reorder);
  end

  // ------------------------------------------------------------------
  // Write into the image
  // ------------------------------------------------------------------
  function automatic void store(longint beat, bit [511:0] data, bit [63:0] strobe);
    bit [511:0] old_data;
    bit [63:0]  check;
    bit [511:0] byte_mask;
    old_data = memory.exists(beat) ? memory[beat] : '0;
    for (int i = 0; i < 64; i++)
      byte_mask[8*i +: 8] = {8{strobe[i]}};
    memory[beat]  = (old_data & ~byte_mask) | (data & byte_mask);
    written[beat] = (written.exists(beat) ? written[beat] : 64'b0) | strobe;
    written_epoch[beat] = epoch;
    written_cycle[beat] = cycle;
    beats_written++;

    if (!expect_allow.exists(beat) || (strobe & ~expect_allow[beat]) != 0) begin
      protocol_error($sformatf("write outside the output regions, address 0x%0h, strobe 0x%016h",
                               beat * 64, strobe));
      return;
    end
    if (expect_epoch[beat] != epoch)
      protocol_error($sformatf("write to 0x%0h after reset %0d, expected only after reset %0d",
                               beat * 64, epoch, expect_epoch[beat]));

    // Outputs of a command that a reset cuts are compared where written
    check = strobe & expect_compare[beat];
    if ((check & ~expect_check[beat]) != 0)
      partial_compared++;
    for (int half = 0; half < 2; half++) begin
      bit [255:0] want;
      bit [255:0] got;
      bit [255:0] half_mask;
      for (int i = 0; i < 32; i++)
        half_mask[8*i +: 8] = {8{check[32*half + i]}};
      want = expect_data[beat][256*half +: 256] & half_mask;
      got  = data[256*half +: 256] & half_mask;
      if (want != got) begin
        errors++;
        mismatch_count++;
        if (mismatch_count <= message_limit)
          $display("ERROR: cycle %0d: write data mismatch at address 0x%0h (%s), expected 0x%064h, got 0x%064h",
                   cycle, beat * 64 + 32 * half, locate(beat, half), want, got);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------
  function automatic int pick_read();
    int candidates[$];
    bit seen[16];
    for (int i = 0; i < 16; i++)
      seen[i] = 1'b0;
    foreach (read_queue[i]) begin
      if (!seen[read_queue[i].id]) begin
        seen[read_queue[i].id] = 1'b1;
        if (read_queue[i].due <= cycle)
          candidates.push_back(i);
      end
    end
    if (candidates.size() == 0)
      return -1;
    if (reorder == 0)
      return candidates[0];
    return candidates[next_random() % candidates.size()];
  endfunction

  function automatic bit [511:0] read_beat(longint beat);
    if (memory.exists(beat))
      return memory[beat];
    protocol_error($sformatf("read of address 0x%0h, which holds no operand", beat * 64));
    return {16{32'hdead_beef}};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue.delete();
      read_busy = 1'b0;
      read_sent = 0;
      rvalid    <= 1'b0;
      rlast     <= 1'b0;
      arready   <= 1'b1;
    end else begin
      if (arvalid && arready) begin
        read_burst_t burst;
        burst.id    = arid;
        burst.beat  = araddr >> 6;
        burst.beats = arlen + 1;
        burst.due   = cycle + latency - 1 + (jitter > 0 ? next_random() % (jitter + 1) : 0);
        read_queue.push_back(burst);
        bursts_read++;
        if (trace)
          $display("memory: cycle %0d: read ID %0d, 0x%0h, %0d beats", cycle, arid, araddr, arlen + 1);
      end

      if (rvalid && rready) begin
        beats_read++;
        read_sent++;
        if (read_sent == read_active.beats)
          read_busy = 1'b0;
      end

      if (!rvalid || rready) begin
        rvalid <= 1'b0;
        if (!read_busy) begin
          int index;
          index = pick_read();
          if (index >= 0) begin
            read_active = read_queue[index];
            read_queue.delete(index);
            read_busy = 1'b1;
            read_sent = 0;
          end
        end
        if (read_busy && !stall()) begin
          longint beat;
          beat   = read_active.beat + read_sent;
          rid    <= read_active.id[3:0];
          rdata  <= read_beat(beat);
          rresp  <= read_error.exists(beat) ? SLVERR : OKAY;
          rlast  <= read_sent == read_active.beats - 1;
          rvalid <= 1'b1;
        end
      end

      arready <= !stall();
    end
  end

  assign reads_pending = read_queue.size() + (read_busy ? 1 : 0);
  assign read_in_burst = read_busy && read_sent > 0;

  // ------------------------------------------------------------------
  // Write channels
  // ------------------------------------------------------------------
  function automatic int pick_response();
    int candidates[$];
    bit seen[16];
    for (int i = 0; i < 16; i++)
      seen[i] = 1'b0;
    foreach (response_queue[i]) begin
      if (!seen[response_queue[i].id]) begin
        seen[response_queue[i].id] = 1'b1;
        if (response_queue[i].due <= cycle)
          candidates.push_back(i);
      end
    end
    if (candidates.size() == 0)
      return -1;
    if (reorder == 0)
      return candidates[0];
    return candidates[next_random() % candidates.size()];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_queue.delete();
      data_queue.delete();
      response_queue.delete();
      awready    <= 1'b1;
      wready     <= 1'b1;
      bvalid     <= 1'b0;
    end else begin

      if (awvalid && awready) begin
        write_burst_t burst;
        burst.id    = awid;
        burst.beat  = awaddr >> 6;
        burst.beats = awlen + 1;
        burst.done  = 0;
        burst.error = 1'b0;
        address_queue.push_back(burst);
        if (trace)
          $display("memory: cycle %0d: write ID %0d, 0x%0h, %0d beats", cycle, awid, awaddr, awlen + 1);
      end

      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data   = wdata;
        beat.strobe = wstrb;
        beat.last   = wlast;
        data_queue.push_back(beat);
        beats_accepted++;
        if (wstall_length > 0 && beats_accepted == wstall_at) begin
          wstall_end = cycle + wstall_length;
          $display("memory: cycle %0d: wready held low for %0d cycles", cycle, wstall_length);
        end
      end

      // pair data with addresses
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        write_beat_t beat;
        longint      address;
        beat = data_queue.pop_front();
        address = address_queue[0].beat + address_queue[0].done;
        if (beat.last != (address_queue[0].done == address_queue[0].beats - 1))
          protocol_error($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at 0x%0h",
                                   beat.last, address_queue[0].done, address_queue[0].beats,
                                   address_queue[0].beat * 64));
        if (address_queue[0].id == 0 && beat.strobe != 64'h0000_0000_ffff_ffff
            && beat.strobe != 64'hffff_ffff_0000_0000)
          protocol_error($sformatf("output write strobe 0x%016h at 0x%0h", beat.strobe, address * 64));
        if (address_queue[0].id == 1 && beat.strobe != '1)
          protocol_error($sformatf("final state write strobe 0x%016h at 0x%0h", beat.strobe, address * 64));
        if (write_error.exists(address))
          address_queue[0].error = 1'b1;
        store(address, beat.data, beat.strobe);
        address_queue[0].done++;
        if (address_queue[0].done == address_queue[0].beats) begin
          response_t response;
          response.id    = address_queue[0].id;
          response.error = address_queue[0].error;
          response.due   = cycle + write_latency + (stall_percent > 0 ? next_random() % 16 : 0);
          response_queue.push_back(response);
          void'(address_queue.pop_front());
        end
      end

      // write response
      if (bvalid && bready)
        bvalid <= 1'b0;
      if (!bvalid || bready) begin
        int index;
        index = pick_response();
        if (index >= 0 && !stall()) begin
          bid    <= response_queue[index].id[3:0];
          bresp  <= response_queue[index].error ? SLVERR : OKAY;
          bvalid <= 1'b1;
          response_queue.delete(index);
        end
      end

      awready <= !stall();
      wready  <= !stall() && cycle + 1 >= wstall_end;
    end
  end

  assign writes_pending = address_queue.size() + data_queue.size() + response_queue.size() + (bvalid ? 1 : 0);
  assign state_write_active = address_queue.size() > 0 && address_queue[0].id == 1 && address_queue[0].done > 0;

  // ------------------------------------------------------------------
  // Cycle of the last write into a region
  // ------------------------------------------------------------------
  function automatic longint last_write(longint first_beat, int beats);
    longint latest;
    latest = -1;
    for (longint beat = first_beat; beat < first_beat + beats; beat++)
      if (written_cycle.exists(beat) && written_cycle[beat] > latest)
        latest = written_cycle[beat];
    return latest;
  endfunction

  // ------------------------------------------------------------------
  // Final comparison
  // ------------------------------------------------------------------
  task automatic final_check();
    int missing;
    int wrong;
    missing = 0;
    wrong   = 0;
    foreach (expect_check[beat]) begin
      bit [63:0]  check;
      bit [511:0] mask;
      check = expect_check[beat];
      if (check == 0)
        continue;
      if (!written.exists(beat) || (written[beat] & check) != check) begin
        missing++;
        if (missing <= message_limit)
          $display("ERROR: final image: address 0x%0h (%s) never written, expected 0x%0128h",
                   beat * 64, locate(beat, 0), expect_data[beat]);
        continue;
      end
      for (int i = 0; i < 64; i++)
        mask[8*i +: 8] = {8{check[i]}};
      if ((memory[beat] & mask) != (expect_data[beat] & mask)) begin
        wrong++;
        if (wrong <= message_limit)
          $display("ERROR: final image mismatch at address 0x%0h (%s), expected 0x%0128h, got 0x%0128h",
                   beat * 64, locate(beat, 0), expect_data[beat] & mask, memory[beat] & mask);
      end
    end
    errors += missing + wrong;
    if (read_queue.size() > 0 || read_busy || address_queue.size() > 0 || data_queue.size() > 0
        || response_queue.size() > 0 || bvalid)
      $display("memory: left in flight: %0d read bursts, %0d write bursts waiting for data, %0d data beats waiting for an address, %0d responses",
               read_queue.size() + (read_busy ? 1 : 0), address_queue.size(), data_queue.size(),
               response_queue.size() + (bvalid ? 1 : 0));
    $display("memory: %0d read bursts, %0d beats read, %0d beats written",
             bursts_read, beats_read, beats_written);
    $display("memory: %0d beats compared, %0d never written, %0d wrong, %0d writes of cut commands compared",
             expect_check.num(), missing, wrong, partial_compared);
  endtask

endmodule
