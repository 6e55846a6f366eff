`timescale 1ns/1ps

module wpe_tb;

  localparam int MAX_FRAMES = 8;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_OUT = 64;
  localparam int MAX_REGS = 64;
  localparam int META_WORDS = 1 + 8 * MAX_FRAMES + 8;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int DEFAULTS_WAIT = 12000;
  localparam int SETTINGS_WAIT = 10000;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_WIDTH = 8'h01;
  localparam logic [7:0] REG_BAND_HEIGHT = 8'h02;
  localparam logic [7:0] REG_BAND_COUNT = 8'h03;
  localparam logic [7:0] REG_COMMIT = 8'h0A;
  localparam logic [7:0] REG_ST_FRAME = 8'h10;
  localparam logic [7:0] REG_ST_BLOCK_MAX = 8'h11;
  localparam logic [7:0] REG_ST_MATCH_CYCLES = 8'h12;
  localparam logic [7:0] REG_ST_END_CYCLES = 8'h13;

  // ring commands
  localparam logic [1:0] CMD_WRITE = 2'b00;
  localparam logic [1:0] CMD_READ = 2'b01;
  localparam logic [1:0] CMD_WRITE_DONE = 2'b10;
  localparam logic [1:0] CMD_READ_DATA = 2'b11;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period = 0.69;
  int unsigned seed = 1;
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;
  bit clocks_running = 1'b0;

  // ports
  logic [65:0]  cur_beat;
  logic         cur_tvalid;
  logic         cur_tready;
  logic [65:0]  ref_beat;
  logic         ref_tvalid;
  logic         ref_tready;
  logic [65:0]  gyro_beat;
  logic         gyro_valid;
  logic         gyro_ready;
  logic [127:0] out_tdata;
  logic         out_tvalid;
  logic         out_tready = 1'b0;
  logic         out_tlast;
  logic         out_tuser;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  wpe_top dut (
    .cur_tdata      (cur_beat[63:0]),
    .cur_tvalid     (cur_tvalid),
    .cur_tready     (cur_tready),
    .cur_tlast      (cur_beat[64]),
    .cur_tuser      (cur_beat[65]),
    .ref_tdata      (ref_beat[63:0]),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .ref_tlast      (ref_beat[64]),
    .ref_tuser      (ref_beat[65]),
    .gyro_data      (gyro_beat[63:0]),
    .gyro_valid     (gyro_valid),
    .gyro_ready     (gyro_ready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  wpe_tb_source cur_source (
    .clk   (core_clk),
    .cycle (cycle),
    .beat  (cur_beat),
    .valid (cur_tvalid),
    .ready (cur_tready)
  );

  wpe_tb_source ref_source (
    .clk   (core_clk),
    .cycle (cycle),
    .beat  (ref_beat),
    .valid (ref_tvalid),
    .ready (ref_tready)
  );

  wpe_tb_source gyro_source (
    .clk   (core_clk),
    .cycle (cycle),
    .beat  (gyro_beat),
    .valid (gyro_valid),
    .ready (gyro_ready)
  );

  // clocks
  initial begin
    real ring_phase;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.69;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_phase = 0.1 + $urandom_range(9800, 0) / 1000.0;
    clocks_running = 1'b1;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        if (core_clk) begin
          cycle++;
        end
      end
      begin
        #(ring_phase);
        forever begin
          #(RING_PERIOD / 2.0);
          ring_clk = ~ring_clk;
          if (ring_clk) begin
            ring_cycle++;
          end
        end
      end
    join
  end

  // failure and pass

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (core cycle %0d, %0t)", reason, cycle, $realtime);
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("cycle %0d: %s", cycle, text);
  endtask

  task automatic pass();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // case files

  string test_name = "";
  string case_dir = "";
  int frames = 0;
  logic [31:0] meta [META_WORDS];
  logic [129:0] out_mem [MAX_FRAMES * MAX_OUT];
  logic [39:0] regs_mem [MAX_FRAMES * MAX_REGS];
  int cur_beats [MAX_FRAMES];
  int ref_beats [MAX_FRAMES];
  int gyro_beats [MAX_FRAMES];
  int out_beats [MAX_FRAMES];
  int reg_writes [MAX_FRAMES];
  logic [4:0] frame_flags [MAX_FRAMES];
  int frame_kind [MAX_FRAMES];

  function automatic bit file_exists(input string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic need_file(input string file);
    if (!file_exists(file)) begin
      fail($sformatf("case file %s is missing", file));
    end
  endtask

  task automatic load_case();
    string file;
    logic [31:0] flags;

    file = {case_dir, "/meta.hex"};
    need_file(file);
    foreach (meta[i]) begin
      meta[i] = '0;
    end
    $readmemh(file, meta);
    frames = int'(meta[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      fail($sformatf("%s gives %0d frames", file, frames));
    end

    for (int f = 0; f < frames; f++) begin
      cur_beats[f] = int'(meta[1 + 8 * f]);
      ref_beats[f] = int'(meta[2 + 8 * f]);
      gyro_beats[f] = int'(meta[3 + 8 * f]);
      out_beats[f] = int'(meta[4 + 8 * f]);
      reg_writes[f] = int'(meta[5 + 8 * f]);
      flags = meta[6 + 8 * f];
      // accept the flags either in place or shifted down to bit 0
      frame_flags[f] = (flags > 32'd31) ? flags[20:16] : flags[4:0];
      frame_kind[f] = int'(meta[7 + 8 * f]);
      if (cur_beats[f] > MAX_BEATS || ref_beats[f] > MAX_BEATS || gyro_beats[f] > MAX_BEATS
          || out_beats[f] > MAX_OUT || reg_writes[f] > MAX_REGS) begin
        fail($sformatf("frame %0d of %s is larger than the bench holds", f, case_dir));
      end
      if (frame_kind[f] == 1 && out_beats[f] != 0) begin
        fail($sformatf("refused frame %0d of %s lists output beats", f, case_dir));
      end

      file = $sformatf("%s/cur_%0d.hex", case_dir, f);
      if (cur_beats[f] > 0) begin
        need_file(file);
        cur_source.load(file, f * MAX_BEATS, cur_beats[f]);
      end
      file = $sformatf("%s/ref_%0d.hex", case_dir, f);
      if (ref_beats[f] > 0) begin
        need_file(file);
        ref_source.load(file, f * MAX_BEATS, ref_beats[f]);
      end
      file = $sformatf("%s/gyro_%0d.hex", case_dir, f);
      if (gyro_beats[f] > 0) begin
        need_file(file);
        gyro_source.load(file, f * MAX_BEATS, gyro_beats[f]);
      end
      file = $sformatf("%s/out_%0d.hex", case_dir, f);
      if (out_beats[f] > 0) begin
        need_file(file);
        $readmemh(file, out_mem, f * MAX_OUT, f * MAX_OUT + out_beats[f] - 1);
      end
      file = $sformatf("%s/regs_%0d.hex", case_dir, f);
      if (reg_writes[f] > 0) begin
        need_file(file);
        $readmemh(file, regs_mem, f * MAX_REGS, f * MAX_REGS + reg_writes[f] - 1);
      end
    end
    $display("case %s: %0d frames", case_dir, frames);
  endtask

  function automatic logic [31:0] figure(input int index);
    return meta[1 + 8 * frames + index];
  endfunction

  task automatic need_frames(input int count, input string what);
    if (frames < count) begin
      fail($sformatf("%s: case %s has %0d frames, the step needs %0d", what, case_dir, frames, count));
    end
  endtask

  // every value of a hex file, so that a short or long file shows in the count
  task automatic read_words(input string file, output int unsigned words[$]);
    int handle;
    logic [31:0] value;

    need_file(file);
    words.delete();
    handle = $fopen(file, "r");
    if (handle == 0) begin
      return;
    end
    while ($fscanf(handle, "%h", value) == 1) begin
      words.push_back(value);
    end
    $fclose(handle);
  endtask

  // reset tracking
  // In functional mode a reset reaches the port registers through a two-stage
  // synchronizer, so beats can still transfer on the first two edges after the
  // assertion. From the third edge the handshake outputs stay low up to the
  // fourth edge after the release, while the logic behind the port is still in
  // reset. In test mode each reset acts straight from its pin.

  int core_assert_edges = 0;
  int core_release_edges = 1000;
  bit core_reset_acted = 1'b0;
  bit core_armed = 1'b0;
  int ring_assert_edges = 0;
  int ring_release_edges = 1000;
  bit ring_reset_acted = 1'b0;
  bit ring_armed = 1'b0;
  int both_edges = 0;
  bit powered_up = 1'b0;

  function automatic bit must_be_quiet(input int assert_edges, input int release_edges, input bit acted);
    if (test_mode) begin
      return assert_edges >= 1 || (acted && release_edges == 1);
    end
    return assert_edges >= 3 || (acted && release_edges >= 1 && release_edges <= 4);
  endfunction

  function automatic bit core_must_be_quiet();
    return must_be_quiet(core_assert_edges, core_release_edges, core_reset_acted);
  endfunction

  function automatic bit ring_must_be_quiet();
    return must_be_quiet(ring_assert_edges, ring_release_edges, ring_reset_acted);
  endfunction

  // the node may drop or forward the rest of a burst that a ring reset cut
  function automatic bit ring_near_reset();
    return ring_must_be_quiet() || (ring_assert_edges == 0 && ring_release_edges <= 5);
  endfunction

  // handshake outputs seen high in the last cycle before their reset took them low
  localparam int PORT_CUR = 0;
  localparam int PORT_REF = 1;
  localparam int PORT_GYRO = 2;
  localparam int PORT_OUT = 3;
  localparam int PORT_RING = 4;
  localparam string PORT_NAME [5] = '{"cur_tready", "ref_tready", "gyro_ready", "out_tvalid", "ring_out_valid"};
  int fell_at_sync [5] = '{0, 0, 0, 0, 0};
  int fell_at_pin [5] = '{0, 0, 0, 0, 0};

  function automatic logic [4:0] handshakes();
    return {ring_out_valid, out_tvalid, gyro_ready, ref_tready, cur_tready};
  endfunction

  // A reset may only start alone once both have been asserted together,
  // because nothing else empties the input port buffers from a random start.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && ring_rst_n === 1'b0) begin
      both_edges++;
      if (both_edges >= CORE_RESET_CYCLES) begin
        powered_up = 1'b1;
      end
    end else begin
      both_edges = 0;
    end
  end

  always @(negedge core_rst_n or negedge ring_rst_n) begin
    if (!powered_up && (core_rst_n !== 1'b0 || ring_rst_n !== 1'b0)) begin
      fail("a reset was asserted alone before both resets had been asserted together");
    end
  end

  // outputs change only at clock edges, except that in test mode they fall with their reset pin
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(cur_tready or ref_tready or gyro_ready or out_tvalid) begin
    if (core_armed && $realtime != core_edge_time
        && !(test_mode && core_rst_n === 1'b0 && handshakes()[3:0] === 4'b0000)) begin
      fail($sformatf("core handshake changed between core_clk edges: cur_tready %b, ref_tready %b, gyro_ready %b, out_tvalid %b",
                     cur_tready, ref_tready, gyro_ready, out_tvalid));
    end
  end

  always @(ring_out_valid) begin
    if (ring_armed && $realtime != ring_edge_time && !(test_mode && ring_rst_n === 1'b0 && ring_out_valid === 1'b0)) begin
      fail($sformatf("ring_out_valid changed to %b between ring_clk edges", ring_out_valid));
    end
  end

  // output checking

  int expected_address[$];
  string expected_label[$];
  int out_accepted = 0;
  int unsigned last_out_cycle = 0;
  bit record_out_cycles = 1'b0;
  int unsigned out_cycle[$];
  int ready_mode = 0;
  int ready_percent = 50;
  bit held_valid = 1'b0;
  logic [129:0] held_beat;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;
  localparam int READY_HOLD_LAST = 4;
  bit release_last = 1'b0;

  // beats taken while capturing are judged afterwards against two frames' results
  bit capturing = 1'b0;
  logic [129:0] captured[$];

  // a span in which no output may come, named in the failure
  string quiet_span = "";

  always @(posedge core_clk) begin
    logic [129:0] beat;

    core_edge_time = $realtime;
    if (core_rst_n !== 1'b1) begin
      core_assert_edges++;
      core_release_edges = 0;
      if (core_assert_edges == 1) begin
        core_reset_acted = 1'b0;
      end
      if (core_must_be_quiet()) begin
        core_reset_acted = 1'b1;
        core_armed = 1'b1;
      end
    end else begin
      core_assert_edges = 0;
      if (core_release_edges < 1000) begin
        core_release_edges++;
      end
    end

    beat = {out_tuser, out_tlast, out_tdata};

    if (core_armed) begin
      if (core_must_be_quiet()) begin
        if (cur_tready !== 1'b0 || ref_tready !== 1'b0 || gyro_ready !== 1'b0 || out_tvalid !== 1'b0) begin
          fail($sformatf("core in reset for %0d edges (released %0d edges ago) but cur_tready %b, ref_tready %b, gyro_ready %b, out_tvalid %b",
                         core_assert_edges, core_release_edges, cur_tready, ref_tready, gyro_ready, out_tvalid));
        end
      end else begin
        // the last cycle before the synchronized reset reaches the ports
        if (!test_mode && core_assert_edges == 2) begin
          for (int port = PORT_CUR; port <= PORT_OUT; port++) begin
            fell_at_sync[port] += (handshakes() >> port) & 1;
          end
        end
        if ($isunknown({cur_tready, ref_tready, gyro_ready, out_tvalid})) begin
          fail($sformatf("unknown handshake output: cur_tready %b, ref_tready %b, gyro_ready %b, out_tvalid %b",
                         cur_tready, ref_tready, gyro_ready, out_tvalid));
        end
        if (held_valid && (out_tvalid !== 1'b1 || beat !== held_beat)) begin
          fail($sformatf("output beat changed while stalled: was %h, now valid %b beat %h", held_beat, out_tvalid, beat));
        end
      end

      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        if (capturing) begin
          captured.push_back(beat);
        end else if (expected_address.size() == 0) begin
          fail($sformatf("%s%sunexpected output beat %h", quiet_span, (quiet_span == "") ? "" : ": ", beat));
        end else if (beat !== out_mem[expected_address[0]]) begin
          fail($sformatf("%s: expected %h, got %h", expected_label[0], out_mem[expected_address[0]], beat));
        end else begin
          void'(expected_address.pop_front());
          void'(expected_label.pop_front());
        end
        out_accepted++;
        last_out_cycle = cycle;
        if (record_out_cycles) begin
          out_cycle.push_back(cycle);
        end
      end

      held_valid = !core_must_be_quiet() && out_tvalid === 1'b1 && out_tready !== 1'b1;
      held_beat = beat;
    end

    case (ready_mode)
      READY_HIGH: out_tready <= 1'b1;
      READY_TOGGLE: out_tready <= ~out_tready;
      READY_RANDOM: out_tready <= ($urandom_range(99, 0) < ready_percent);
      READY_HOLD_LAST: out_tready <= (expected_address.size() != 1) || release_last;
      default: out_tready <= 1'b0;
    endcase
  end

  // ring monitor

  logic [47:0] ring_rx_bytes[$];
  int ring_rx_length[$];
  logic [47:0] ring_rx_current = '0;
  int ring_rx_count = 0;
  logic ring_in_valid_sampled = 1'b0;
  // The rest of a burst that a ring reset cut may be forwarded or dropped.
  bit ring_cut = 1'b0;
  event ring_byte_taken;
  event ring_last_byte;

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    if (ring_rst_n !== 1'b1) begin
      ring_assert_edges++;
      ring_release_edges = 0;
      if (ring_assert_edges == 1) begin
        ring_reset_acted = 1'b0;
        shadow_defaults();
      end
      if (ring_must_be_quiet()) begin
        ring_reset_acted = 1'b1;
        ring_armed = 1'b1;
      end
    end else begin
      ring_assert_edges = 0;
      if (ring_release_edges < 1000) begin
        ring_release_edges++;
      end
    end

    if (ring_armed) begin
      if (ring_must_be_quiet()) begin
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring in reset for %0d edges (released %0d edges ago) but ring_out_valid is %b",
                         ring_assert_edges, ring_release_edges, ring_out_valid));
        end
      end else if (!ring_near_reset() && !ring_cut) begin
        if (!test_mode && ring_assert_edges == 2 && ring_out_valid === 1'b1) begin
          fell_at_sync[PORT_RING]++;
        end
        if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
          fail($sformatf("unknown ring output: valid %b data %h", ring_out_valid, ring_out_data));
        end
        if (ring_out_valid !== ring_in_valid_sampled) begin
          fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b (ring reset %0d, release %0d edges ago)",
                         ring_out_valid, ring_in_valid_sampled, ring_assert_edges, ring_release_edges));
        end
      end

      if (ring_out_valid === 1'b1) begin
        if (ring_rx_count < 6) begin
          ring_rx_current[8 * ring_rx_count +: 8] = ring_out_data;
        end
        ring_rx_count++;
      end else if (ring_rx_count > 0) begin
        ring_rx_bytes.push_back(ring_rx_current);
        ring_rx_length.push_back(ring_rx_count);
        ring_rx_current = '0;
        ring_rx_count = 0;
      end
    end
    ring_in_valid_sampled = ring_in_valid;
    if (ring_in_valid !== 1'b1) begin
      ring_cut = 1'b0;
    end else if (ring_near_reset()) begin
      ring_cut = 1'b1;
    end
  end

  // ring accesses

  bit ring_busy = 1'b0;
  logic [31:0] shadow [16];

  function automatic logic [31:0] register_default(input int address);
    case (address)
      1: return 32'd1024;
      2: return 32'd48;
      3: return 32'd16;
      4: return 32'd1536;
      5: return 32'd512;
      6: return 32'd32;
      7: return 32'h3F80_0000;
      8: return 32'h3A83_126F;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void shadow_defaults();
    for (int a = 0; a < 16; a++) begin
      shadow[a] = register_default(a);
    end
  endfunction

  task automatic ring_lock();
    while (ring_busy) begin
      @(posedge ring_clk);
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // Ring inputs change 1 ns after the edge. Verilator runs a task's
  // nonblocking assignment as a blocking one, which would race the node.
  localparam real RING_HOLD = 1.0;

  task automatic ring_send(input logic [47:0] packet, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge ring_clk);
      #(RING_HOLD);
      ring_in_valid = 1'b1;
      ring_in_data = packet[8 * i +: 8];
      if (i == count - 1) begin
        -> ring_last_byte;
      end
    end
    @(posedge ring_clk);
    -> ring_byte_taken;
    #(RING_HOLD);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_receive(output logic [47:0] packet, output int length, input int limit);
    int waited = 0;
    while (ring_rx_length.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx_length.size() == 0) begin
      packet = '0;
      length = 0;
    end else begin
      packet = ring_rx_bytes.pop_front();
      length = ring_rx_length.pop_front();
    end
  endtask

  task automatic ring_flush();
    ring_rx_bytes.delete();
    ring_rx_length.delete();
  endtask

  task automatic ring_access(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    logic [47:0] packet;
    logic [47:0] reply;
    int length;
    ring_lock();
    ring_flush();
    packet = {data, address, command, 6'd0};
    ring_send(packet, 6);
    ring_receive(reply, length, 12);
    ring_unlock();
    if (length != 6) begin
      fail($sformatf("ring %s of register %h answered with %0d bytes", command == CMD_READ ? "read" : "write", address, length));
    end
    if (reply[7:0] !== {command | 2'b10, 6'd0} || reply[15:8] !== address) begin
      fail($sformatf("ring reply header %h address %h to request %h address %h", reply[7:0], reply[15:8], packet[7:0], address));
    end
    if (command == CMD_WRITE && reply[47:16] !== data) begin
      fail($sformatf("ring write done of register %h carries %h, written %h", address, reply[47:16], data));
    end
    if (command == CMD_WRITE && address < 8'd16) begin
      shadow[address] = data;
    end
    result = reply[47:16];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(CMD_WRITE, address, data, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(CMD_READ, address, 32'h0, data);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] value, input string what = "");
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s%sregister %h reads %h, expected %h", what, (what == "") ? "" : ": ", address, data, value));
    end
  endtask

  task automatic wait_commit_idle();
    logic [31:0] data;
    for (int i = 0; i < 40; i++) begin
      ring_read(REG_COMMIT, data);
      if (data === 32'h0) begin
        return;
      end
      if (data !== 32'h1) begin
        fail($sformatf("COMMIT reads %h", data));
      end
    end
    fail("COMMIT still reads 1 after 40 reads");
  endtask

  task automatic configure(input int f);
    for (int i = 0; i < reg_writes[f]; i++) begin
      ring_write(regs_mem[f * MAX_REGS + i][39:32], regs_mem[f * MAX_REGS + i][31:0]);
    end
    if (reg_writes[f] > 0) begin
      wait_commit_idle();
    end
  endtask

  task automatic check_defaults(input string what = "");
    ring_expect(REG_ID, 32'h5750_4531, what);
    ring_expect(REG_WIDTH, 32'd1024, what);
    ring_expect(REG_BAND_HEIGHT, 32'd48, what);
    ring_expect(REG_BAND_COUNT, 32'd16, what);
    ring_expect(8'h04, 32'd1536, what);
    ring_expect(8'h05, 32'd512, what);
    ring_expect(8'h06, 32'd32, what);
    ring_expect(8'h07, 32'h3F80_0000, what);
    ring_expect(8'h08, 32'h3A83_126F, what);
    ring_expect(8'h09, 32'd0, what);
    ring_expect(REG_COMMIT, 32'd0, what);
  endtask

  // resets

  function automatic real core_phase();
    return core_period * (0.1 + 0.8 * $urandom_range(1000, 0) / 1000.0);
  endfunction

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(core_phase());
    core_rst_n = 1'b0;
    #(core_period * cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD * (0.1 + 0.8 * $urandom_range(1000, 0) / 1000.0));
    ring_rst_n = 1'b0;
    #(RING_PERIOD * cycles);
    ring_rst_n = 1'b1;
  endtask

  // both asserted together, each released after its own time
  task automatic both_reset(input real core_ns, input real ring_ns);
    @(posedge core_clk);
    #(core_phase());
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(ring_ns);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic first_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_PERIOD * (RING_RESET_CYCLES + 2) + core_phase());
    core_rst_n = 1'b1;
    #(RING_PERIOD * $urandom_range(3, 0) + core_phase());
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // settings

  // value of a register after the writes listed for frames 0 to f
  function automatic logic [31:0] setting(input int f, input logic [7:0] address, input logic [31:0] value);
    for (int g = 0; g <= f; g++) begin
      for (int i = 0; i < reg_writes[g]; i++) begin
        if (regs_mem[g * MAX_REGS + i][39:32] == address) begin
          value = regs_mem[g * MAX_REGS + i][31:0];
        end
      end
    end
    return value;
  endfunction

  // brings the configuration registers to the settings of frame f, without a commit
  task automatic write_settings(input int f);
    logic [31:0] value;
    for (int address = 1; address <= 9; address++) begin
      value = setting(f, 8'(address), register_default(address));
      if (value !== shadow[address]) begin
        ring_write(8'(address), value);
      end
    end
  endtask

  task automatic configure_full(input int f);
    write_settings(f);
    ring_write(REG_COMMIT, 32'h1);
    wait_commit_idle();
  endtask

  // A packet that starts in the first ring cycle after a ring reset meets the
  // node still in reset, so its first bytes are lost and it must write nothing.
  task automatic ring_poke(input logic [31:0] width);
    logic [47:0] reply;
    int length;
    ring_lock();
    ring_flush();
    ring_send({32'h0000_0040, REG_WIDTH, CMD_WRITE, 6'd0}, 6);
    ring_receive(reply, length, 12);
    repeat (2) @(posedge ring_clk);
    ring_flush();
    ring_unlock();
    ring_expect(REG_WIDTH, width);
  endtask

  // streams and frames

  int status_count = 0;
  int status_frame [$];

  task automatic send_frame(input int f);
    gyro_source.push(f * MAX_BEATS, gyro_beats[f]);
    cur_source.push(f * MAX_BEATS, cur_beats[f]);
    ref_source.push(f * MAX_BEATS, ref_beats[f]);
  endtask

  // a message under the name of its step, unless it already carries it
  function automatic string in_step(input string what, input string text);
    if (what == "" || text.substr(0, what.len()) == {what, ":"}) begin
      return text;
    end
    return {what, ": ", text};
  endfunction

  task automatic expect_frame(input int f, input string what = "");
    status_frame.push_back(f);
    if (frame_kind[f] == 0) begin
      for (int b = 0; b < out_beats[f]; b++) begin
        expected_address.push_back(f * MAX_OUT + b);
        expected_label.push_back(in_step(what, $sformatf("frame %0d output beat %0d", f, b)));
      end
    end
  endtask

  task automatic drop_expected();
    expected_address.delete();
    expected_label.delete();
  endtask

  task automatic flush_sources();
    cur_source.flush();
    ref_source.flush();
    gyro_source.flush();
  endtask

  task automatic set_gaps(input int percent);
    cur_source.gap_percent = percent;
    ref_source.gap_percent = percent;
    gyro_source.gap_percent = percent;
  endtask

  function automatic bit streams_idle();
    return cur_source.idle() && ref_source.idle() && gyro_source.idle();
  endfunction

  // clock gate checks
  // The queues are read at the falling edge, once every process of the rising edge has run.
  bit gates_busy = 1'b1;
  bit frame_open = 1'b0;

  // noise breaks the stream rules, so the ports cannot show the block idle while it runs
  always @(negedge core_clk) begin
    gates_busy = expected_address.size() != 0 || !streams_idle() || frame_open || capturing
                 || cur_source.noise || ref_source.noise || gyro_source.noise;
  end

  wpe_tb_gates gates (
    .clk        (core_clk),
    .cycle      (cycle),
    .rst_n      (core_rst_n),
    .busy       (gates_busy),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tlast  (out_tlast)
  );

  function automatic int frame_limit(input int f);
    return 30000 + 40 * cur_beats[f];
  endfunction

  task automatic wait_streams(input string what, input int limit);
    int waited = 0;
    while (!streams_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: input stalled with %0d current, %0d reference and %0d gyro beats left",
                       what, cur_source.pending(), ref_source.pending(), gyro_source.pending()));
      end
    end
  endtask

  task automatic wait_outputs(input string what, input int limit);
    int waited = 0;
    while (expected_address.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not seen after %0d cycles", in_step(what, expected_label[0]), limit));
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_accepted(input int cur_count, input int ref_count, input int limit, input string what = "");
    int waited = 0;
    while (cur_source.accepted < cur_count || ref_source.accepted < ref_count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail(in_step(what, $sformatf("input stalled at %0d current and %0d reference beats",
                                     cur_source.accepted, ref_source.accepted)));
      end
    end
  endtask

  task automatic wait_out_valid(input int limit);
    int waited = 0;
    while (out_tvalid !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no output beat offered within %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_tready(input int limit);
    int waited = 0;
    while (cur_tready !== 1'b1 || ref_tready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream ready outputs still low %0d cycles after the reset", limit));
      end
    end
  endtask

  // the core counts finished frames from its last reset
  task automatic core_was_reset();
    status_count = 0;
    status_frame.delete();
  endtask

  task automatic frame_finished();
    status_count++;
  endtask

  function automatic logic [31:0] status_word(input int count);
    return {11'd0, frame_flags[status_frame[count - 1]], 16'(count)};
  endfunction

  // polls ST_FRAME until its count reaches count; a later frame may have landed already
  task automatic check_status(input int count, input string what = "");
    logic [31:0] data;
    logic [31:0] expected;
    int landed;
    for (int i = 0; i < 40; i++) begin
      ring_read(REG_ST_FRAME, data);
      landed = int'(data[15:0]);
      if (landed >= count && landed <= status_frame.size()) begin
        expected = status_word(landed);
        if (data !== expected) begin
          fail(in_step(what, $sformatf("ST_FRAME reads %h after %0d frames, expected %h", data, landed, expected)));
        end
        return;
      end
    end
    fail(in_step(what, $sformatf("ST_FRAME reads %h, its count never reached %0d", data, count)));
  endtask

  task automatic finish_frame(input int f, input string what);
    wait_streams(what, frame_limit(f));
    wait_outputs(what, frame_limit(f));
    frame_finished();
    check_status(status_count, what);
    $display("%s done at cycle %0d", what, cycle);
  endtask

  task automatic run_frame(input int f);
    configure(f);
    send_frame(f);
    expect_frame(f);
    finish_frame(f, $sformatf("frame %0d", f));
  endtask

  // The writes for frame f+1 must not land before frame f has started, so
  // they wait for three of its current beats (and gyro samples) to be taken.
  int cur_start [MAX_FRAMES];
  bit send_hold [MAX_FRAMES];

  task automatic wait_started(input int f);
    int waited = 0;
    while (cur_source.accepted < cur_start[f] + 3) begin
      @(posedge core_clk);
      waited++;
      if (waited > frame_limit(f)) begin
        fail($sformatf("frame %0d did not start", f));
      end
    end
  endtask

  // frames back to back, each one's writes made while the previous one runs
  task automatic run_overlapped(input int first, input int last);
    int outputs_before [MAX_FRAMES];
    int total;

    total = out_accepted;
    for (int f = first; f <= last; f++) begin
      total += (frame_kind[f] == 0) ? out_beats[f] : 0;
      outputs_before[f] = total;
      cur_start[f] = -1;
    end

    fork
      begin
        for (int f = first; f <= last; f++) begin
          if (f > first) begin
            wait_started(f - 1);
            while (gyro_source.pending() > gyro_beats[f - 1] - 3 && gyro_source.pending() > 0) begin
              @(posedge core_clk);
            end
          end
          while (send_hold[f]) begin
            @(posedge core_clk);
          end
          configure(f);
          cur_start[f] = cur_source.accepted + cur_source.pending();
          send_frame(f);
          expect_frame(f);
        end
      end
      begin
        for (int f = first; f <= last; f++) begin
          int waited = 0;
          while (out_accepted < outputs_before[f] || cur_start[f] < 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > 2 * frame_limit(f)) begin
              fail($sformatf("frame %0d: %s not seen", f, expected_label.size() > 0 ? expected_label[0] : "its start"));
            end
          end
          frame_finished();
          check_status(status_count);
          $display("frame %0d done at cycle %0d", f, cycle);
        end
      end
    join
    wait_streams("last frame", frame_limit(last));
  endtask

  // scenarios

  task automatic test_workload();
    int unsigned gyro_cycle;
    int unsigned frame_cycles;
    logic [31:0] block_max;
    logic [31:0] match_cycles;
    logic [31:0] end_cycles;
    int block_spec;
    int strips;
    bit mismatch = 1'b0;
    int unsigned model_cycle[$];
    int beats;
    int first_wrong;

    read_words({case_dir, "/out_cycles_0.hex"}, model_cycle);
    first_reset();
    ready_mode = READY_HIGH;
    configure(0);
    wait_core(200);

    gyro_source.push(0, gyro_beats[0]);
    wait_streams("frame 0 gyro", frame_limit(0));
    gyro_cycle = gyro_source.last_accept_cycle;
    while (cycle < gyro_cycle + 49) begin
      @(posedge core_clk);
    end
    #(core_period / 4.0);

    // both luma streams raised in one cycle, 50 cycles after the last gyro sample
    cur_source.accepted = 0;
    out_cycle.delete();
    record_out_cycles = 1'b1;
    cur_source.push(0, cur_beats[0]);
    ref_source.push(0, ref_beats[0]);
    expect_frame(0);
    wait_streams("frame 0", frame_limit(0));
    wait_outputs("frame 0", 2 * int'(figure(4)) + 20000);
    record_out_cycles = 1'b0;
    frame_cycles = last_out_cycle - cur_source.first_accept_cycle;
    frame_finished();
    check_status(1);

    ring_read(REG_ST_BLOCK_MAX, block_max);
    ring_read(REG_ST_MATCH_CYCLES, match_cycles);
    ring_read(REG_ST_END_CYCLES, end_cycles);
    block_spec = 8 * ((153 + wpe_pkg::LANES - 1) / wpe_pkg::LANES);
    strips = int'(figure(7));
    if (strips <= 0) begin
      fail("the case gives no strip count");
    end

    $display("FIGURE lanes %0d", wpe_pkg::LANES);
    $display("FIGURE block_cycles %0d", block_max);
    $display("FIGURE block_cycles_spec %0d", block_spec);
    $display("FIGURE strip_cycles %0d", int'(match_cycles) / strips);
    $display("FIGURE frame_cycles %0d", frame_cycles);

    if (figure(0) != 32'(wpe_pkg::LANES)) begin
      $display("lanes: model %0d, design %0d", figure(0), wpe_pkg::LANES);
      mismatch = 1'b1;
    end
    if (figure(1) != block_max) begin
      $display("block_cycles: model %0d, design %0d", figure(1), block_max);
      mismatch = 1'b1;
    end
    if (figure(2) != 32'(block_spec)) begin
      $display("block_cycles_spec: model %0d, bench %0d", figure(2), block_spec);
      mismatch = 1'b1;
    end
    if (figure(3) != 32'(int'(match_cycles) / strips)) begin
      $display("strip_cycles: model %0d, design %0d", figure(3), int'(match_cycles) / strips);
      mismatch = 1'b1;
    end
    if (figure(4) != frame_cycles) begin
      $display("frame_cycles: model %0d, design %0d", figure(4), frame_cycles);
      mismatch = 1'b1;
    end
    if (figure(5) != match_cycles) begin
      $display("ST_MATCH_CYCLES: model %0d, design %0d", figure(5), match_cycles);
      mismatch = 1'b1;
    end
    if (figure(6) != end_cycles) begin
      $display("ST_END_CYCLES: model %0d, design %0d", figure(6), end_cycles);
      mismatch = 1'b1;
    end
    if (mismatch) begin
      fail("workload figures differ from the model");
    end

    // accept cycle of each output beat, from the first current beat's accept
    beats = (out_cycle.size() > model_cycle.size()) ? out_cycle.size() : model_cycle.size();
    first_wrong = -1;
    for (int b = 0; b < beats; b++) begin
      if (b >= model_cycle.size()) begin
        $display("output beat %0d: model none, design cycle %0d", b, out_cycle[b] - cur_source.first_accept_cycle);
      end else if (b >= out_cycle.size()) begin
        $display("output beat %0d: model cycle %0d, design none", b, model_cycle[b]);
      end else if (out_cycle[b] - cur_source.first_accept_cycle != model_cycle[b]) begin
        $display("output beat %0d: model cycle %0d, design cycle %0d", b, model_cycle[b],
                 out_cycle[b] - cur_source.first_accept_cycle);
      end else begin
        continue;
      end
      if (first_wrong < 0) begin
        first_wrong = b;
      end
    end
    if (first_wrong >= 0) begin
      fail($sformatf("frame 0 output beat %0d: model cycle %0s, design cycle %0s", first_wrong,
                     first_wrong < model_cycle.size() ? $sformatf("%0d", model_cycle[first_wrong]) : "none",
                     first_wrong < out_cycle.size()
                       ? $sformatf("%0d", out_cycle[first_wrong] - cur_source.first_accept_cycle) : "none"));
    end
    $display("FIGURE output_beats_matched %0d", beats);

    for (int f = 1; f < frames; f++) begin
      run_frame(f);
    end
  endtask

  // ring reads that must not notice a core reset
  bit ring_traffic = 1'b0;

  task automatic ring_chatter();
    while (ring_traffic) begin
      ring_expect(REG_ID, 32'h5750_4531);
      repeat ($urandom_range(2, 0)) @(posedge ring_clk);
    end
  endtask

  // frames A, C and D of reset_core
  localparam int HELD_FIRST = 3;

  // Frame C's tuser beat and the beat behind it wait in both port buffers while frame A's blocks
  // issue, and a core reset alone meets them there. C's gyro samples are offered only after the
  // reset, because a frame-start sample taken before it would have begun C on the gyro side.
  task automatic held_start_across_reset(input int a);
    string what;
    int c;
    int d;
    int cur_held;
    int ref_held;

    c = a + 1;
    d = a + 2;
    what = "frame C held in both port buffers across a core reset";
    need_frames(d + 1, what);
    configure(a);
    frame_open = 1'b1;
    send_frame(a);
    cur_held = cur_source.accepted + cur_beats[a] + 2;
    ref_held = ref_source.accepted + ref_beats[a] + 2;
    cur_source.push(c * MAX_BEATS, cur_beats[c]);
    ref_source.push(c * MAX_BEATS, ref_beats[c]);
    wait_accepted(cur_held, ref_held, frame_limit(a), what);
    repeat (50) @(posedge core_clk);
    if (cur_source.accepted != cur_held || ref_source.accepted != ref_held || cur_tready !== 1'b0 || ref_tready !== 1'b0
        || !gyro_source.idle()) begin
      fail($sformatf("%s: before the reset %0d current and %0d reference beats of frame %0d taken, expected 2 each, cur_tready %b, ref_tready %b, %0d gyro samples of frame %0d left",
                     what, cur_source.accepted - cur_held + 2, ref_source.accepted - ref_held + 2, c,
                     cur_tready, ref_tready, gyro_source.pending(), a));
    end
    note($sformatf("core reset with the first two beats of frame %0d held on both streams and frame %0d being matched", c, a));
    core_reset(CORE_RESET_CYCLES);
    core_was_reset();
    frame_open = 1'b0;

    gyro_source.push(c * MAX_BEATS, gyro_beats[c]);
    expect_frame(c, what);
    finish_frame(c, what);

    what = "frame D after frame C";
    configure(d);
    send_frame(d);
    expect_frame(d, what);
    finish_frame(d, what);
  endtask

  // frame of reset_core whose bands move apart
  localparam int SPLIT_FRAME = 6;

  // After both resets frame A is matched with its results held back by out_tready, and frame C's input
  // starts with its gyro samples on seed half 1. Frame f's frame-start sample then waits in the gyro port
  // buffer, since half 0 is released only at C's matcher start, and a core reset alone meets it there.
  // The seeder must not begin f before the committed settings have arrived again. Frame f is sent twice
  // because a seeder begun on the default geometry writes the first copy's bands only at the second
  // copy's frame-start sample, with band 1's seed in both, so the fault shows in the results.
  task automatic start_sample_held_until_settings(input int a, input int f);
    string what;
    int c;
    int gyro_first;
    int cur_next;
    int ref_next;

    c = a + 1;
    what = "frame-start sample held across a core reset until the settings arrive";
    need_frames(f + 1, what);
    both_reset_together();
    configure_full(f);
    ready_mode = READY_LOW;
    frame_open = 1'b1;
    quiet_span = what;

    gyro_first = gyro_source.accepted;
    send_frame(a);
    cur_next = cur_source.accepted + cur_source.pending();
    ref_next = ref_source.accepted + ref_source.pending();
    send_frame(c);
    gyro_source.push(f * MAX_BEATS, 1);
    wait_accepted(cur_next + 3, ref_next + 3, frame_limit(a), what);
    wait_core(200);

    // frames A and C begun on both sides
    if (gyro_source.accepted - gyro_first != gyro_beats[a] + gyro_beats[c] + 1 || cur_source.accepted < cur_next + 3
        || ref_source.accepted < ref_next + 3) begin
      fail($sformatf("%s: before the reset %0d gyro samples taken, expected %0d (frames %0d and %0d and the frame-start sample of frame %0d), %0d current and %0d reference beats of frame %0d, expected 3 or more",
                     what, gyro_source.accepted - gyro_first, gyro_beats[a] + gyro_beats[c] + 1, a, c, f,
                     cur_source.accepted - cur_next, ref_source.accepted - ref_next, c));
    end
    note($sformatf("core reset with frame %0d's results held, frame %0d's input started and frame %0d's frame-start sample in the gyro buffer", a, c, f));
    core_reset(CORE_RESET_CYCLES);
    core_was_reset();
    ready_mode = READY_HIGH;
    frame_open = 1'b0;

    // the luma sources go on with the rest of frame C, which the block drops
    gyro_source.push(f * MAX_BEATS + 1, gyro_beats[f] - 1);
    cur_source.push(f * MAX_BEATS, cur_beats[f]);
    ref_source.push(f * MAX_BEATS, ref_beats[f]);
    expect_frame(f, what);
    send_frame(f);
    expect_frame(f, what);
    wait_outputs_left(out_beats[f], what, 2 * frame_limit(f));
    frame_finished();
    check_status(status_count, what);
    finish_frame(f, what);
    quiet_span = "";
  endtask

  task automatic test_reset_core();
    int middle;
    int fresh;
    int outputs_seen;

    middle = 1;
    fresh = HELD_FIRST - 1;
    first_reset();
    ready_mode = READY_HIGH;
    configure(0);

    // An uncommitted SAD_LIMIT of 0 would reject every match, so the core
    // must take the committed copy, not the registers, after its reset.
    ring_write(8'h04, 32'd0);

    // reset in mid-traffic of frame 0, with streams, gyro and ring all busy
    set_gaps(10);
    send_frame(0);
    expect_frame(0);
    wait_accepted(cur_beats[0] / 2, ref_beats[0] / 3, frame_limit(0));
    ring_traffic = 1'b1;
    fork
      ring_chatter();
    join_none
    repeat (3) @(posedge ring_clk);
    note($sformatf("core reset with %0d current, %0d reference and %0d gyro beats of frame 0 taken, ring busy",
                   cur_source.accepted, ref_source.accepted, gyro_source.accepted));
    core_reset(CORE_RESET_CYCLES);
    core_was_reset();
    drop_expected();
    repeat (20) @(posedge ring_clk);
    ring_traffic = 1'b0;
    ring_lock();
    ring_unlock();

    // the rest of frame 0 is dropped up to the next tuser beats
    set_gaps(0);
    if (middle > 0) begin
      configure(middle);
    end
    send_frame(middle);
    expect_frame(middle);

    // reset again while an output beat waits behind a low out_tready
    outputs_seen = out_accepted;
    ready_mode = READY_LOW;
    wait_out_valid(frame_limit(middle) + 4 * cur_beats[0]);
    ring_write(8'h04, setting(middle, 8'h04, register_default(4)));
    ready_mode = READY_HIGH;
    while (out_accepted < outputs_seen + 2) begin
      @(posedge core_clk);
    end
    ready_mode = READY_LOW;
    repeat (4) @(posedge core_clk);
    wait_out_valid(frame_limit(middle));
    repeat (10) @(posedge core_clk);
    note($sformatf("core reset with out_tvalid %b held by out_tready low, %0d beats of frame %0d taken",
                   out_tvalid, out_accepted - outputs_seen, middle));
    core_reset(CORE_RESET_CYCLES);
    core_was_reset();
    drop_expected();
    ready_mode = READY_HIGH;

    // first cycle after the release: a commit meets the core's own request, and a frame starts
    if (fresh > middle && reg_writes[fresh] > 0) begin
      configure(fresh);
    end
    send_frame(fresh);
    expect_frame(fresh);
    ring_write(REG_COMMIT, 32'h1);
    wait_commit_idle();
    finish_frame(fresh, $sformatf("frame %0d after the second reset", fresh));

    held_start_across_reset(HELD_FIRST);
    start_sample_held_until_settings(HELD_FIRST, SPLIT_FRAME);
  endtask

  task automatic test_reset_ring();
    logic [31:0] data;
    logic [47:0] reply;
    logic [31:0] width;
    int length;
    int second;

    first_reset();
    ready_mode = READY_HIGH;
    configure(0);
    width = setting(0, REG_WIDTH, 32'd1024);

    // a request for another node is only passed on
    ring_lock();
    ring_flush();
    ring_send({32'h0000_0020, REG_WIDTH, CMD_WRITE, 6'd1}, 6);
    ring_receive(reply, length, 12);
    ring_unlock();
    if (length != 6 || reply !== {32'h0000_0020, REG_WIDTH, CMD_WRITE, 6'd0}) begin
      fail($sformatf("write with hop count 1 came back as %0d bytes %h", length, reply));
    end
    ring_expect(REG_WIDTH, width);

    // ring reset in the middle of a write packet while the streams run
    set_gaps(10);
    send_frame(0);
    expect_frame(0);
    wait_accepted(cur_beats[0] / 3, ref_beats[0] / 4, frame_limit(0));
    ring_lock();
    fork
      ring_send({32'h0000_0040, REG_WIDTH, CMD_WRITE, 6'd0}, 6);
      begin
        repeat (2) @(posedge ring_clk);
        note($sformatf("ring reset inside a write packet, %0d current beats of frame 0 taken", cur_source.accepted));
        ring_reset(RING_RESET_CYCLES);
      end
    join
    ring_flush();
    ring_unlock();
    ring_poke(32'd1024);
    check_defaults();
    ring_read(REG_ST_FRAME, data);
    if (data !== 32'd0 && data !== status_word(1)) begin
      fail($sformatf("ST_FRAME reads %h after the ring reset", data));
    end

    // the core runs on with the configuration it had
    finish_frame(0, "frame 0");

    // second ring reset in mid-traffic with the ring idle
    second = (frames > 1) ? 1 : 0;
    if (reg_writes[second] > 0 && second > 0) begin
      configure_full(second);
    end
    send_frame(second);
    expect_frame(second);
    wait_accepted(cur_source.accepted + cur_beats[second] / 2, 0, frame_limit(second));
    note($sformatf("ring reset in mid-traffic of frame %0d", second));
    ring_reset(RING_RESET_CYCLES);
    ring_poke(32'd1024);
    ring_expect(REG_ST_FRAME, 32'd0);
    ring_expect(REG_ST_BLOCK_MAX, 32'd0);
    ring_expect(REG_ST_MATCH_CYCLES, 32'd0);
    ring_expect(REG_ST_END_CYCLES, 32'd0);
    check_defaults();
    finish_frame(second, $sformatf("frame %0d", second));
  endtask

  // garbage on every input before the first reset
  task automatic random_start(input int cycles);
    cur_source.noise = 1'b1;
    ref_source.noise = 1'b1;
    gyro_source.noise = 1'b1;
    ready_percent = 50;
    ready_mode = READY_RANDOM;
    fork
      repeat (cycles) @(posedge core_clk);
      repeat (cycles / 14) begin
        @(posedge ring_clk);
        #(RING_HOLD);
        ring_in_valid = 1'($urandom_range(1, 0));
        ring_in_data = 8'($urandom);
      end
    join
  endtask

  task automatic quiet_inputs();
    cur_source.quiet();
    ref_source.quiet();
    gyro_source.quiet();
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ready_mode = READY_HIGH;
  endtask

  // The stream ready outputs stay low from the third core edge of a reset of both domains up to the
  // fourth ring edge after the ring release, because no configuration can arrive before the ring runs.
  task automatic ready_low_until_ring_runs(input string what);
    int samples = 0;
    repeat (3) @(posedge core_clk);
    while (ring_rst_n !== 1'b1 || ring_release_edges < 4) begin
      if (cur_tready !== 1'b0 || ref_tready !== 1'b0 || gyro_ready !== 1'b0) begin
        fail($sformatf("%s: cur_tready %b, ref_tready %b, gyro_ready %b before the ring was out of reset",
                       what, cur_tready, ref_tready, gyro_ready));
      end
      samples++;
      @(posedge core_clk);
    end
    note($sformatf("%s: ready outputs low in %0d cycles up to the ring's fourth edge after its release", what, samples));
  endtask

  // both resets low from time 0, the core released at its minimum, the ring later at its own
  task automatic power_up_core_first();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(core_phase());
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD * (0.1 + 0.8 * $urandom_range(1000, 0) / 1000.0));
        ring_rst_n = 1'b1;
      end
      ready_low_until_ring_runs("power-up, core released first");
    join
  endtask

  // The resets fall 1 ns after a ring edge. The ring, whose logic is reset at its fourth edge, then
  // sees the core's renewed request at its third and offers the committed copy for one ring cycle,
  // which the core must not take.
  task automatic both_reset_core_first(input string what);
    @(posedge ring_clk);
    #(RING_HOLD);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_period * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
      begin
        #(RING_PERIOD * RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
      end
      ready_low_until_ring_runs(what);
    join
    core_was_reset();
  endtask

  // With the default geometry of 1024 by 768 pixels, the beats of frame f fill part of one frame,
  // so nothing may come out and no frame may finish. The frame stays open up to the next reset,
  // and the clock gates are held to be busy until then.
  task automatic expect_defaults_in_force(input int f, input string what);
    logic [31:0] data;
    wait_tready(2000);
    check_defaults();
    frame_open = 1'b1;
    send_frame(f);
    repeat (DEFAULTS_WAIT) @(posedge core_clk);
    ring_read(REG_ST_FRAME, data);
    if (data !== 32'd0) begin
      fail($sformatf("%s: ST_FRAME reads %h after frame %0d was sent without a commit, expected 0", what, data, f));
    end
    note($sformatf("%s: frame %0d sent without a commit left no output and no status", what, f));
  endtask

  task automatic both_reset_together();
    fork
      both_reset(RING_PERIOD * RING_RESET_CYCLES, RING_PERIOD * RING_RESET_CYCLES);
      begin
        wait (ring_rst_n === 1'b0);
        flush_sources();
      end
    join
    frame_open = 1'b0;
    core_was_reset();
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic test_power_up();
    power_up_core_first();
    expect_defaults_in_force(0, "power-up");
    both_reset_together();
    configure_full(0);
    send_frame(0);
    expect_frame(0);
    finish_frame(0, "frame 0 after power-up");

    // the core leaves its reset while the ring still offers the committed settings of frame 0
    note("both resets in operation, core released first");
    both_reset_core_first("both resets in operation, core released first");
    expect_defaults_in_force(0, "both resets in operation");
    both_reset_together();
  endtask

  task automatic test_reset_both();
    real core_min;
    real ring_min;

    core_min = core_period * CORE_RESET_CYCLES;
    ring_min = RING_PERIOD * RING_RESET_CYCLES;

    // from a random start state, asserted together, core released first
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    random_start(50 + $urandom_range(250, 0));
    note("both resets from a random start, core released first");
    fork
      both_reset(core_min, ring_min);
      begin
        wait (core_rst_n === 1'b0);
        quiet_inputs();
      end
    join
    repeat (4) @(posedge ring_clk);
    core_was_reset();
    configure_full(0);

    // in mid-traffic, ring released first and written while the core is still in reset
    send_frame(0);
    wait_accepted(cur_beats[0] / 2, ref_beats[0] / 3, frame_limit(0));
    note("both resets in mid-traffic, ring released first and written while the core is in reset");
    fork
      both_reset(ring_min + core_period * (CORE_RESET_CYCLES + 40 + $urandom_range(200, 0)), ring_min);
      begin
        wait (ring_rst_n === 1'b0);
        flush_sources();
        wait (ring_rst_n === 1'b1);
        ring_poke(32'd1024);
        configure_full(0);
      end
    join
    core_was_reset();

    // in mid-traffic again, both released together
    send_frame(0);
    wait_accepted(cur_source.accepted + cur_beats[0] / 2, 0, frame_limit(0));
    note("both resets in mid-traffic, released together");
    fork
      both_reset(ring_min, ring_min);
      begin
        wait (ring_rst_n === 1'b0);
        flush_sources();
      end
    join
    core_was_reset();
    ring_poke(32'd1024);
    configure_full(frames - 1);

    // then a full frame
    send_frame(frames - 1);
    expect_frame(frames - 1);
    finish_frame(frames - 1, $sformatf("frame %0d after the resets", frames - 1));

    test_mode_resets(frames - 1, 0);
  endtask

  // the reference source delivers the first two beats of frame f, whose tuser beat then waits for its pair
  task automatic hold_reference_start(input int f);
    int held;
    ref_source.push(f * MAX_BEATS, ref_beats[f]);
    held = ref_source.accepted + 2;
    wait_accepted(0, held, frame_limit(f));
    repeat (50) @(posedge core_clk);
    if (ref_source.accepted != held || ref_tready !== 1'b0 || ref_tvalid !== 1'b1) begin
      fail($sformatf("reference stream took %0d beats of frame %0d with the current stream blank, ref_tready %b, ref_tvalid %b",
                     ref_source.accepted - held + 2, f, ref_tready, ref_tvalid));
    end
  endtask

  // In test mode each reset passes straight from its pin, so the handshake
  // outputs fall before the next edge and the logic leaves reset with the pin.
  task automatic test_mode_resets(input int f, input int g);
    logic [4:0] seen;

    // a result beat held by out_tready low, with the input streams idle
    ready_mode = READY_LOW;
    send_frame(f);
    expect_frame(f);
    wait_streams($sformatf("frame %0d", f), frame_limit(f));
    wait_out_valid(frame_limit(f));
    wait_core(8);

    @(posedge core_clk);
    #(core_phase());
    test_mode = 1'b1;
    note("test_mode raised");
    ring_expect(REG_ID, 32'h5750_4531);

    // core reset with every core handshake high
    @(posedge core_clk);
    #(core_phase());
    seen = handshakes();
    if (seen[3:0] !== 4'b1111) begin
      fail($sformatf("before the test-mode core reset cur_tready %b, ref_tready %b, gyro_ready %b, out_tvalid %b, expected all high",
                     seen[0], seen[1], seen[2], seen[3]));
    end
    core_rst_n = 1'b0;
    #(core_period / 20.0);
    seen = handshakes();
    if (seen[3:0] !== 4'b0000) begin
      fail($sformatf("test-mode core reset left cur_tready %b, ref_tready %b, gyro_ready %b, out_tvalid %b",
                     seen[0], seen[1], seen[2], seen[3]));
    end
    for (int port = PORT_CUR; port <= PORT_OUT; port++) begin
      fell_at_pin[port]++;
    end
    #(core_period * CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    core_was_reset();
    drop_expected();
    ready_mode = READY_HIGH;
    wait_tready(2000);

    // a core reset alone keeps a held reference start, also in test mode
    hold_reference_start(g);
    note($sformatf("test-mode core reset with the reference start of frame %0d held", g));
    core_reset(CORE_RESET_CYCLES);
    core_was_reset();
    cur_source.push(g * MAX_BEATS, cur_beats[g]);
    gyro_source.push(g * MAX_BEATS, gyro_beats[g]);
    expect_frame(g);
    finish_frame(g, $sformatf("frame %0d after the test-mode core reset", g));

    // ring reset while the node forwards a reply
    ring_lock();
    ring_flush();
    fork
      ring_send({32'h0, REG_ID, CMD_READ, 6'd0}, 6);
      begin
        wait (ring_out_valid === 1'b1);
        @(posedge ring_clk);
        #(RING_PERIOD * (0.2 + 0.6 * $urandom_range(1000, 0) / 1000.0));
        if (ring_out_valid !== 1'b1) begin
          fail("ring_out_valid fell inside the reply before the test-mode ring reset");
        end
        ring_rst_n = 1'b0;
        #(RING_PERIOD / 20.0);
        if (ring_out_valid !== 1'b0) begin
          fail("test-mode ring reset left ring_out_valid high");
        end
        fell_at_pin[PORT_RING]++;
        #(RING_PERIOD * RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
      end
    join
    ring_flush();
    ring_unlock();

    // the node takes a write in the first ring cycle after the pin is released
    ring_write(REG_WIDTH, 32'd512);
    ring_expect(REG_WIDTH, 32'd512);
    ring_write(REG_WIDTH, 32'd1024);
    check_defaults();

    // both resets together empty a held reference start
    hold_reference_start(f);
    note($sformatf("test-mode resets together with the reference start of frame %0d held", f));
    both_reset(RING_PERIOD * RING_RESET_CYCLES, RING_PERIOD * RING_RESET_CYCLES);
    core_was_reset();
    flush_sources();
    configure_full(g);
    send_frame(g);
    expect_frame(g);
    finish_frame(g, $sformatf("frame %0d after the test-mode resets", g));

    // back in functional mode a frame runs as usual
    @(posedge core_clk);
    #(core_phase());
    test_mode = 1'b0;
    note("test_mode lowered");
    configure_full(f);
    send_frame(f);
    expect_frame(f);
    finish_frame(f, $sformatf("frame %0d after test mode", f));
  endtask

  task automatic test_backpressure();
    int first_out [MAX_FRAMES + 1];

    first_reset();
    set_gaps(30);
    ready_mode = READY_TOGGLE;
    first_out[0] = 0;
    for (int f = 0; f < frames; f++) begin
      first_out[f + 1] = first_out[f] + ((frame_kind[f] == 0) ? out_beats[f] : 0);
    end

    // the last frame is sent only once the output ahead of it is held
    if (frames > 2) begin
      send_hold[frames - 1] = 1'b1;
    end
    fork
      run_overlapped(0, frames - 1);
      begin
        for (int f = 0; f + 1 < frames; f++) begin
          int waited;

          // toggle over the first beats, then hold low while the next frame's first beats arrive
          while (out_accepted < first_out[f] + 2) begin
            @(posedge core_clk);
          end
          ready_mode = READY_LOW;
          send_hold[f + 1] = 1'b0;
          waited = 0;
          while ((cur_start[f + 1] < 0 || cur_source.accepted < cur_start[f + 1] + 4) && waited < 4000) begin
            @(posedge core_clk);
            waited++;
          end
          repeat (600) @(posedge core_clk);
          note($sformatf("out_tready held low for %0d cycles while frame %0d took %0d current beats",
                         waited + 600, f + 1, cur_start[f + 1] < 0 ? 0 : cur_source.accepted - cur_start[f + 1]));
          ready_percent = 40;
          ready_mode = READY_RANDOM;
          while (out_accepted < first_out[f + 1]) begin
            @(posedge core_clk);
          end
          ready_mode = READY_TOGGLE;
        end
      end
    join

    frame_with_pause(0);
  endtask

  // The current source pauses in mid-frame for longer than 2^18 cycles, and
  // ST_MATCH_CYCLES must then span the pause.
  localparam int LONG_PAUSE = 1 << 18;

  task automatic frame_with_pause(input int f);
    int unsigned start;
    logic [31:0] match_cycles;

    ready_mode = READY_HIGH;
    set_gaps(0);
    configure_full(f);
    start = cycle;
    send_frame(f);
    expect_frame(f);
    wait_accepted(cur_source.accepted + cur_beats[f] / 2, 0, frame_limit(f));
    cur_source.blank = 1'b1;
    note($sformatf("current source paused for %0d cycles", LONG_PAUSE));
    wait_core(LONG_PAUSE);
    cur_source.blank = 1'b0;
    finish_frame(f, $sformatf("frame %0d with the pause", f));
    ring_read(REG_ST_MATCH_CYCLES, match_cycles);
    if (match_cycles < LONG_PAUSE || match_cycles > cycle - start) begin
      fail($sformatf("ST_MATCH_CYCLES reads %0d after a pause of %0d cycles in a frame of %0d cycles",
                     match_cycles, LONG_PAUSE, cycle - start));
    end
  endtask

  task automatic test_sequence(input int count);
    first_reset();
    ready_mode = READY_HIGH;
    for (int f = 0; f < count; f++) begin
      run_frame(f);
    end
  endtask

  // mid-row tlast, then a refused frame
  localparam int FRAMING_FRAME = 6;

  task automatic refused_after_framing_error(input int f);
    string what;

    what = "frame with a mid-row tlast";
    need_frames(f + 2, what);
    configure(f);
    send_frame(f);
    expect_frame(f, what);
    finish_frame(f, what);

    what = "refused frame after a framing error";
    configure(f + 1);
    send_frame(f + 1);
    expect_frame(f + 1, what);
    finish_frame(f + 1, what);
  endtask

  // refused and legal frames of settings
  localparam int REFUSED_FRAME = 3;
  localparam int LEGAL_FRAME = 4;
  localparam int LUMA_LEAD = 6;

  // count refused frames of beats beats each, and their status
  task automatic push_refused(input int count, input int beats);
    repeat (count) begin
      cur_source.push(REFUSED_FRAME * MAX_BEATS, beats);
      ref_source.push(REFUSED_FRAME * MAX_BEATS, beats);
      expect_frame(REFUSED_FRAME);
    end
  endtask

  task automatic push_refused_gyro(input int count);
    repeat (count) begin
      gyro_source.push(REFUSED_FRAME * MAX_BEATS, gyro_beats[REFUSED_FRAME]);
    end
  endtask

  // until no luma beat is taken for quiet cycles
  task automatic wait_luma_settled(input int quiet, input string what);
    int still = 0;
    int waited = 0;
    int cur_seen;
    int ref_seen;

    cur_seen = cur_source.accepted;
    ref_seen = ref_source.accepted;
    while (still < quiet && !(cur_source.idle() && ref_source.idle())) begin
      @(posedge core_clk);
      waited++;
      still = (cur_source.accepted == cur_seen && ref_source.accepted == ref_seen) ? still + 1 : 0;
      cur_seen = cur_source.accepted;
      ref_seen = ref_source.accepted;
      if (waited > 20000) begin
        fail($sformatf("%s: luma beats still taken after %0d cycles", what, waited));
      end
    end
  endtask

  task automatic wait_gyro(input int samples, input string what, input int limit);
    int waited = 0;
    int first;

    first = gyro_source.accepted;
    while (!streams_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d gyro samples taken, gyro_ready %b, %0d current and %0d reference beats left",
                       what, gyro_source.accepted - first, samples, gyro_ready, cur_source.pending(), ref_source.pending()));
      end
    end
  endtask

  task automatic finish_refused(input int count, input string what);
    repeat (count) begin
      frame_finished();
    end
    check_status(status_count, what);
  endtask

  task automatic run_legal(input string what);
    configure_full(LEGAL_FRAME);
    send_frame(LEGAL_FRAME);
    expect_frame(LEGAL_FRAME, what);
    finish_frame(LEGAL_FRAME, what);
  endtask

  // Refused frames give the seeder nothing to wait for, so every frame-start sample is taken however far
  // the luma streams run ahead. The luma input start alone waits, once the luma streams have started
  // LUMA_LEAD frames more than the gyro port has begun.
  task automatic refused_ahead_of_gyro();
    string what;
    int cur_first;
    int ref_first;
    int lead_beats;

    // ten frames, then their samples
    what = "ten refused frames ahead of their gyro samples";
    need_frames(LEGAL_FRAME + 1, what);
    configure(REFUSED_FRAME);
    cur_first = cur_source.accepted;
    ref_first = ref_source.accepted;
    push_refused(10, cur_beats[REFUSED_FRAME]);
    wait_luma_settled(1000, what);
    note($sformatf("%s: %0d current and %0d reference beats taken with gyro_valid low, gyro samples offered",
                   what, cur_source.accepted - cur_first, ref_source.accepted - ref_first));
    push_refused_gyro(10);
    wait_gyro(10 * gyro_beats[REFUSED_FRAME], what, 20000);
    finish_refused(10, what);
    run_legal("legal frame after ten refused frames");

    // luma lead bound
    what = "refused frames with gyro_valid low";
    configure_full(REFUSED_FRAME);
    cur_first = cur_source.accepted;
    ref_first = ref_source.accepted;
    push_refused(LUMA_LEAD + 2, cur_beats[REFUSED_FRAME]);
    wait_luma_settled(1000, what);
    lead_beats = LUMA_LEAD * cur_beats[REFUSED_FRAME] + 2;
    if (cur_source.accepted - cur_first != lead_beats || ref_source.accepted - ref_first != lead_beats) begin
      fail($sformatf("%s: %0d current and %0d reference beats taken, expected %0d each (%0d frames, then the next frame's tuser beat and the beat behind it)",
                     what, cur_source.accepted - cur_first, ref_source.accepted - ref_first, lead_beats, LUMA_LEAD));
    end
    push_refused_gyro(LUMA_LEAD + 2);
    wait_gyro((LUMA_LEAD + 2) * gyro_beats[REFUSED_FRAME], what, 20000);
    finish_refused(LUMA_LEAD + 2, what);

    // burst of one-beat frames
    what = "twenty one-beat refused frames with their gyro samples";
    push_refused(20, 1);
    push_refused_gyro(20);
    wait_gyro(20 * gyro_beats[REFUSED_FRAME], what, 20000);
    finish_refused(20, what);
    run_legal("legal frame after the one-beat refused frames");
  endtask

  task automatic test_settings();
    first_reset();
    ready_mode = READY_HIGH;
    run_overlapped(0, REFUSED_FRAME - 1);
    refused_ahead_of_gyro();
  endtask

  // shifted frames of stream_align
  localparam int PAIRED_FIRST = 3;

  task automatic wait_outputs_left(input int left, input string what, input int limit);
    int waited = 0;
    while (expected_address.size() > left) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not seen after %0d cycles", expected_label[0], limit));
      end
    end
  endtask

  // core reset with the gyro samples a frame ahead
  task automatic reset_with_gyro_ahead(input int first, input string what);
    need_frames(first + 4, what);
    configure(first);
    frame_open = 1'b1;
    gyro_source.push(first * MAX_BEATS, gyro_beats[first]);
    gyro_source.push((first + 1) * MAX_BEATS, gyro_beats[first + 1]);
    cur_source.push(first * MAX_BEATS, cur_beats[first]);
    ref_source.push(first * MAX_BEATS, ref_beats[first]);
    quiet_span = what;
    wait_streams(what, frame_limit(first));
    note($sformatf("core reset with frame %0d being matched and the gyro samples of frame %0d taken", first, first + 1));
    core_reset(CORE_RESET_CYCLES);
    core_was_reset();
  endtask

  // The seeder takes the next frame's samples while the luma frame is matched, and a core reset alone
  // then aborts that frame. Only the frames after the next one may give results, each on its own seeds.
  task automatic gyro_ahead_across_reset(input int first);
    string what;

    what = "core reset with the gyro samples a frame ahead of the luma";
    reset_with_gyro_ahead(first, what);
    frame_open = 1'b0;

    for (int f = first + 1; f <= first + 3; f++) begin
      cur_source.push(f * MAX_BEATS, cur_beats[f]);
      ref_source.push(f * MAX_BEATS, ref_beats[f]);
    end
    for (int f = first + 2; f <= first + 3; f++) begin
      gyro_source.push(f * MAX_BEATS, gyro_beats[f]);
      expect_frame(f, what);
    end
    wait_outputs_left(out_beats[first + 3], what, 2 * frame_limit(first));
    frame_finished();
    check_status(status_count, what);
    wait_streams(what, frame_limit(first));
    wait_outputs(what, frame_limit(first));
    frame_finished();
    check_status(status_count, what);
    quiet_span = "";
  endtask

  localparam int GYRO_BOUND_WAIT = 1000;

  // After the same reset the luma sources stay idle while the samples of the next two frames are offered.
  // The seeder begins the first of them, which puts the gyro side two frames ahead, so the second frame's
  // frame-start sample must wait in the port buffer with one sample behind it. A second core reset alone
  // then has both luma frames dropped, and the seeder may start on the held sample only once the luma
  // side has dropped the first of them.
  task automatic gyro_bound_after_reset(input int first);
    string what;
    int gyro_first;
    int held;
    int last;

    what = "gyro side held to one frame ahead after a core reset";
    last = first + 3;
    reset_with_gyro_ahead(first, what);
    gyro_first = gyro_source.accepted;
    gyro_source.push((first + 2) * MAX_BEATS, gyro_beats[first + 2]);
    gyro_source.push(last * MAX_BEATS, gyro_beats[last]);
    wait_core(GYRO_BOUND_WAIT);
    held = gyro_beats[first + 2] + 2;
    if (gyro_source.accepted - gyro_first != held) begin
      fail($sformatf("%s: %0d gyro samples taken in %0d cycles with the luma sources idle, expected %0d (frame %0d's and two of frame %0d)",
                     what, gyro_source.accepted - gyro_first, GYRO_BOUND_WAIT, held, first + 2, last));
    end
    note($sformatf("%s: %0d gyro samples taken with the luma sources idle", what, held));

    // second reset, gyro side two frames ahead
    core_reset(CORE_RESET_CYCLES);
    core_was_reset();
    wait_core(GYRO_BOUND_WAIT);
    if (gyro_source.accepted - gyro_first != held) begin
      fail($sformatf("%s: %0d samples of frame %0d taken in %0d cycles after a second core reset with the luma sources idle, expected 2",
                     what, gyro_source.accepted - gyro_first - gyro_beats[first + 2], last, GYRO_BOUND_WAIT));
    end
    note($sformatf("%s: frame %0d's frame-start sample held across a second core reset", what, last));
    frame_open = 1'b0;

    for (int f = first + 1; f <= last; f++) begin
      cur_source.push(f * MAX_BEATS, cur_beats[f]);
      ref_source.push(f * MAX_BEATS, ref_beats[f]);
    end
    expect_frame(last, what);
    finish_frame(last, what);
    quiet_span = "";
  endtask

  // Frame k+1's luma input has started behind frame k, and its gyro samples are offered in the cycle
  // of the core reset, which falls at its matcher start. The reset reaches the gyro port before the
  // seeder can take the frame-start sample, so that sample waits in the port buffer across it.
  task automatic reset_at_matcher_start(input int k);
    string what;
    int cur_start_next;

    what = "core reset at the matcher start of the frame behind frame k";
    need_frames(k + 3, what);
    configure_full(k);
    send_frame(k);
    expect_frame(k, what);
    cur_start_next = cur_source.accepted + cur_source.pending();
    cur_source.push((k + 1) * MAX_BEATS, cur_beats[k + 1]);
    ref_source.push((k + 1) * MAX_BEATS, ref_beats[k + 1]);
    wait_outputs(what, frame_limit(k));
    #(core_phase());
    core_rst_n = 1'b0;
    gyro_source.push((k + 1) * MAX_BEATS, gyro_beats[k + 1]);
    if (cur_source.accepted < cur_start_next + 3) begin
      fail($sformatf("%s: the input of frame %0d had not started at the reset, %0d of its current beats taken",
                     what, k + 1, cur_source.accepted - cur_start_next));
    end
    note($sformatf("core reset at the end of frame %0d with frame %0d's input started and its gyro samples offered", k, k + 1));
    #(core_period * CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    core_was_reset();

    cur_source.push((k + 2) * MAX_BEATS, cur_beats[k + 2]);
    ref_source.push((k + 2) * MAX_BEATS, ref_beats[k + 2]);
    gyro_source.push((k + 2) * MAX_BEATS, gyro_beats[k + 2]);
    expect_frame(k + 2, what);
    finish_frame(k + 2, what);
  endtask

  task automatic test_stream_align();
    int next;
    int after;
    int held;

    next = (frames > 1) ? 1 : 0;
    after = (frames > 2) ? 2 : 0;
    first_reset();
    ready_mode = READY_HIGH;
    configure(0);

    // frame N is read in on both streams
    send_frame(0);
    expect_frame(0);
    wait_streams("frame 0", frame_limit(0));

    // the reference source delivers the first two beats of frame N+1 while the current source is blank
    hold_reference_start(next);
    held = ref_source.accepted;
    wait_outputs("frame 0", frame_limit(0));
    frame_finished();
    check_status(1);
    note($sformatf("core reset with two reference beats of frame %0d held and the current stream blank", next));
    core_reset(CORE_RESET_CYCLES);
    core_was_reset();

    // the current source starts frame N+1 and the reference source goes on with its third beat
    if (ref_source.accepted != held) begin
      fail($sformatf("reference stream took %0d more beats before the current stream started", ref_source.accepted - held));
    end
    cur_source.push(next * MAX_BEATS, cur_beats[next]);
    gyro_source.push(next * MAX_BEATS, gyro_beats[next]);
    expect_frame(next);
    finish_frame(next, $sformatf("frame %0d after the reset", next));

    // and frame N+2 follows as usual
    run_frame(after);

    gyro_ahead_across_reset(PAIRED_FIRST);
    reset_at_matcher_start(PAIRED_FIRST);
    gyro_bound_after_reset(PAIRED_FIRST);
  endtask

  // resets against the configuration and status crossings


  // commits the settings of frame f with a reset starting delay cycles after the commit's last byte
  task automatic commit_with_reset(input int f, input bit ring_side, input int delay);
    write_settings(f);
    fork
      ring_write(REG_COMMIT, 32'h1);
      begin
        @(ring_byte_taken);
        if (ring_side) begin
          repeat (delay) @(posedge ring_clk);
          ring_reset(RING_RESET_CYCLES);
        end else begin
          repeat (delay) @(posedge core_clk);
          core_reset(CORE_RESET_CYCLES);
        end
      end
    join
  endtask

  // The frame's last output beat is held back and then accepted at a chosen
  // edge, so that a reset can be placed in any cycle around its status capture.
  task automatic frame_with_late_reset(input int f, input bit ring_side, input int offset);
    int unsigned accept_edge;
    int unsigned reset_edge;

    ready_mode = READY_HOLD_LAST;
    release_last = 1'b0;
    send_frame(f);
    expect_frame(f);
    wait_streams($sformatf("frame %0d", f), frame_limit(f));
    while (expected_address.size() != 1 || out_tvalid !== 1'b1) begin
      @(posedge core_clk);
      if (expected_address.size() == 0) begin
        fail("the last output beat was not held back");
      end
    end
    accept_edge = cycle + 40;
    reset_edge = accept_edge + offset;
    fork
      begin
        while (cycle < accept_edge - 2) begin
          @(posedge core_clk);
        end
        #(core_period / 4.0);
        release_last = 1'b1;
      end
      begin
        while (cycle < reset_edge) begin
          @(posedge core_clk);
        end
        #(core_phase());
        if (ring_side) begin
          ring_rst_n = 1'b0;
          #(RING_PERIOD * RING_RESET_CYCLES);
          ring_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b0;
          #(core_period * CORE_RESET_CYCLES);
          core_rst_n = 1'b1;
        end
      end
    join
    if (expected_address.size() != 0 || last_out_cycle != accept_edge) begin
      fail($sformatf("frame %0d: the last output beat was accepted at cycle %0d, not at %0d", f, last_out_cycle, accept_edge));
    end
    release_last = 1'b0;
    ready_mode = READY_HIGH;
    frame_finished();
  endtask

  logic [31:0] status_bundle [MAX_FRAMES][4];

  task automatic read_status(output logic [31:0] values [4]);
    ring_read(REG_ST_FRAME, values[0]);
    ring_read(REG_ST_BLOCK_MAX, values[1]);
    ring_read(REG_ST_MATCH_CYCLES, values[2]);
    ring_read(REG_ST_END_CYCLES, values[3]);
  endtask

  function automatic string status_text(input logic [31:0] values [4]);
    return $sformatf("%h %h %h %h", values[0], values[1], values[2], values[3]);
  endfunction

  // settings C and D of the case, one scene under two settings that differ in every register but WIDTH
  localparam int FRAME_C = 3;
  localparam int FRAME_D = 4;

  // Runs the scene of frame first and accepts the whole results of frame first or of frame second, and
  // then the status that goes with them.
  task automatic run_either(input int first, input int second, input string what, output int landed);
    int waited = 0;
    int candidates [2];
    bit same;

    captured.delete();
    capturing = 1'b1;
    send_frame(first);
    wait_streams(what, frame_limit(first));
    while (captured.size() == 0 || captured[$][128] !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > frame_limit(first)) begin
        fail($sformatf("%s: no last output beat after %0d cycles, %0d beats taken", what, waited, captured.size()));
      end
    end
    capturing = 1'b0;

    landed = -1;
    candidates = '{first, second};
    foreach (candidates[i]) begin
      same = captured.size() == out_beats[candidates[i]];
      for (int b = 0; same && b < out_beats[candidates[i]]; b++) begin
        same = captured[b] === out_mem[candidates[i] * MAX_OUT + b];
      end
      if (same) begin
        landed = candidates[i];
      end
    end
    if (landed < 0) begin
      fail($sformatf("%s: %0d output beats, first %h, neither the results of frame %0d nor of frame %0d",
                     what, captured.size(), captured[0], first, second));
    end
    status_frame.push_back(landed);
    frame_finished();
    check_status(status_count);
    note($sformatf("%s: results of frame %0d, %0d cycles after the last input beat", what, landed, waited));
  endtask

  // Commits the settings of frame f and asserts the resets named offset core cycles after the edge
  // that takes the commit's last byte, which is the edge at which cfg_req rises. The commit's reply
  // is left to the ring monitor, so the ring is free again as soon as the reset pin rises.
  task automatic commit_then_reset(input int f, input bit core_side, input bit ring_side, input int offset,
                                   input int core_after_ring);
    write_settings(f);
    ring_lock();
    ring_flush();
    fork
      ring_send({32'h1, REG_COMMIT, CMD_WRITE, 6'd0}, 6);
      begin
        @(ring_last_byte);
        repeat (14 + offset) @(posedge core_clk);
        #(core_phase());
        core_rst_n = core_side ? 1'b0 : core_rst_n;
        ring_rst_n = ring_side ? 1'b0 : ring_rst_n;
      end
    join
    ring_unlock();
    fork
      if (core_side && !ring_side) begin
        #(core_period * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
      if (ring_side) begin
        #(RING_PERIOD * RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
      end
      // both: the core is released core_after_ring cycles after the ring's fourth edge, at which its logic is reset
      if (core_side && ring_side) begin
        wait (ring_assert_edges == 3);
        repeat (14 + core_after_ring) @(posedge core_clk);
        #(core_phase());
        core_rst_n = 1'b1;
      end
      if (core_side && ring_side) begin
        ready_low_until_ring_runs($sformatf("both resets %0d core cycles into a configuration transfer", offset));
      end
    join
  endtask

  // a read whose header is driven in the first ring cycle after the call, passing over a write done
  // still on its way back from an earlier commit
  task automatic ring_read_now(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] reply;
    int length;

    ring_lock();
    ring_send({32'h0, address, CMD_READ, 6'd0}, 6);
    do begin
      ring_receive(reply, length, 12);
    end while (length == 6 && reply[7:6] == CMD_WRITE_DONE);
    ring_unlock();
    if (length != 6 || reply[7:0] !== {CMD_READ_DATA, 6'd0} || reply[15:8] !== address) begin
      fail($sformatf("read of register %h after a reset answered with %0d bytes, header %h address %h",
                     address, length, reply[7:0], reply[15:8]));
    end
    data = reply[47:16];
  endtask

  task automatic sweep_settings();
    int holds;
    int other;
    int landed;
    int steps;
    logic [31:0] status_before;
    logic [31:0] data;
    string outcomes;

    configure_full(FRAME_C);
    holds = FRAME_C;

    // ring reset alone, in each core cycle around the take and in every ring cycle up to the end of the transfer
    outcomes = "";
    steps = 0;
    for (int offset = -13; offset <= 100; offset += (offset >= -9 && offset < 3) ? 1 : (offset < -9 ? 4 : 14)) begin
      other = (holds == FRAME_C) ? FRAME_D : FRAME_C;
      commit_then_reset(other, 1'b0, 1'b1, offset, 0);
      ring_poke(32'd1024);
      ring_expect(REG_COMMIT, 32'd0);
      run_either(holds, other, $sformatf("frame after a ring reset %0d core cycles into a configuration transfer", offset), landed);
      outcomes = {outcomes, (landed == other) ? "n" : "o"};
      holds = landed;
      steps++;
    end
    $display("settings after ring resets in a configuration transfer, %0d steps, o old and n new: %s", steps, outcomes);

    // core reset alone, in every ring cycle across the transfer, with a status read in the first ring cycle after it
    outcomes = "";
    steps = 0;
    for (int offset = -13; offset <= 100; offset += 14) begin
      other = (holds == FRAME_C) ? FRAME_D : FRAME_C;
      status_before = status_word(status_count);
      commit_then_reset(other, 1'b1, 1'b0, offset, 0);
      ring_read_now(REG_ST_FRAME, data);
      if (data !== status_before) begin
        fail($sformatf("ST_FRAME reads %h in the first ring cycle after a core reset %0d core cycles into a configuration transfer, expected %h",
                       data, offset, status_before));
      end
      core_was_reset();
      wait_commit_idle();
      wait_tready(2000);
      run_either(holds, other, $sformatf("frame after a core reset %0d core cycles into a configuration transfer", offset), landed);
      if (landed != other) begin
        fail($sformatf("a core reset %0d core cycles into a configuration transfer left the core on the settings of frame %0d",
                       offset, landed));
      end
      outcomes = {outcomes, "n"};
      holds = landed;
      steps++;
    end
    $display("settings after core resets in a configuration transfer, %0d steps, all new: %s", steps, outcomes);

    // Both resets, every ring cycle across the transfer, with the core released from two cycles before
    // to two after the ring's reset edge. The core must then run on the register defaults, so a frame
    // of settings C or D gives no output and no status in the time it needs under them.
    steps = 0;
    for (int offset = -13; offset <= 100; offset += 14) begin
      int after = steps % 5 - 2;
      other = (holds == FRAME_C) ? FRAME_D : FRAME_C;
      commit_then_reset(other, 1'b1, 1'b1, offset, after);
      core_was_reset();
      repeat (4) @(posedge ring_clk);
      wait_tready(2000);
      check_defaults($sformatf("register defaults after both resets %0d core cycles into a configuration transfer", offset));
      frame_open = 1'b1;
      quiet_span = $sformatf("frame %0d after both resets %0d core cycles into a configuration transfer", holds, offset);
      send_frame(holds);
      repeat (SETTINGS_WAIT) @(posedge core_clk);
      ring_read(REG_ST_FRAME, data);
      if (data !== 32'd0) begin
        fail($sformatf("ST_FRAME reads %h after both resets %0d core cycles into a configuration transfer, the core released %0d cycles after the ring's reset edge",
                       data, offset, after));
      end
      both_reset_together();
      quiet_span = "";
      configure_full(other);
      holds = other;
      steps++;
    end
    $display("register defaults after both resets in a configuration transfer: %0d of %0d steps", steps, steps);
  endtask

  task automatic test_crossing_resets();
    logic [31:0] data;
    logic [31:0] seen [4];
    string outcomes = "";
    int previous;
    int f;

    first_reset();
    ready_mode = READY_HIGH;
    shadow_defaults();
    configure_full(0);

    // the fault test runs the sweeps of settings C and D alone
    if ($test$plusargs("settings_sweep_only") && frames >= 5) begin
      sweep_settings();
      return;
    end

    // status of each setting, captured well clear of any reset
    for (int g = 0; g < 2 && g < frames; g++) begin
      commit_with_reset(g, 1'b0, 400);
      core_was_reset();
      wait_commit_idle();
      wait_tready(2000);
      frame_with_late_reset(g, 1'b0, 400);
      read_status(status_bundle[g]);
      if (status_bundle[g][0] !== status_word(1)) begin
        fail($sformatf("ST_FRAME reads %h after frame %0d, expected %h", status_bundle[g][0], g, status_word(1)));
      end
      core_was_reset();
      previous = g;
    end

    if (frames > 1 && status_bundle[0] == status_bundle[1]) begin
      $display("note: both settings give the same status, so old and new status are not told apart");
    end

    // Each step commits the other settings with a core reset starting delay
    // cycles into the configuration transfer, checks a frame run on them and
    // places a core reset delay - 2 cycles after that frame's results are
    // done. The status registers must then hold the whole status of this
    // frame or of the one before, which ran on the other settings.
    for (int delay = 0; delay < 113; delay++) begin
      f = (frames > 1) ? 1 - previous : 0;
      commit_with_reset(f, 1'b0, delay);
      core_was_reset();
      wait_commit_idle();
      wait_tready(2000);
      frame_with_late_reset(f, 1'b0, delay - 2);
      read_status(seen);
      if (seen != status_bundle[f] && seen != status_bundle[previous]) begin
        fail($sformatf("core resets %0d cycles into a configuration transfer and %0d cycles after results done: status %s, expected %s or %s",
                       delay, delay - 2, status_text(seen), status_text(status_bundle[f]), status_text(status_bundle[previous])));
      end
      if (seen == status_bundle[f]) begin
        previous = f;
      end
      outcomes = {outcomes, (seen == status_bundle[f]) ? "n" : "o"};
      core_was_reset();
    end
    $display("status after the swept core resets, o old and n new: %s", outcomes);

    // ring reset in each ring cycle of a configuration transfer; the core keeps what it has
    wait_tready(2000);
    for (int delay = 0; delay < 9; delay++) begin
      commit_with_reset(f, 1'b1, delay);
      ring_poke(32'd1024);
      check_defaults();
      send_frame(f);
      expect_frame(f);
      finish_frame(f, $sformatf("frame %0d after a ring reset %0d cycles into a configuration transfer", f, delay));
    end

    // ring reset in each ring cycle around a status capture and transfer
    for (int offset = -29; offset < 120; offset += 14) begin
      frame_with_late_reset(f, 1'b1, offset);
      ring_poke(32'd1024);
      read_status(seen);
      data = seen[0];
      if (data !== 32'd0 && data !== status_word(status_count)) begin
        fail($sformatf("ST_FRAME reads %h after a ring reset %0d cycles after results done, expected 0 or %h",
                       data, offset, status_word(status_count)));
      end
      if (data === 32'd0 ? (seen[1] !== 32'd0 || seen[2] !== 32'd0 || seen[3] !== 32'd0)
                         : (seen[1] !== status_bundle[f][1] || seen[2] !== status_bundle[f][2] || seen[3] !== status_bundle[f][3])) begin
        fail($sformatf("status %s after a ring reset %0d cycles after results done, expected zeros or %h %h %h %h",
                       status_text(seen), offset, status_word(status_count),
                       status_bundle[f][1], status_bundle[f][2], status_bundle[f][3]));
      end
    end

    // the same crossings swept with settings C and D, which the outcome tells apart whole
    if (frames >= 5) begin
      sweep_settings();
    end

    // the crossings still work
    configure_full(0);
    send_frame(0);
    expect_frame(0);
    finish_frame(0, "last frame");
  endtask

  // every port named in the masks must have been seen high up to its reset
  task automatic reset_windows(input logic [4:0] at_sync, input logic [4:0] at_pin);
    string text = "";
    for (int port = 0; port < 5; port++) begin
      text = {text, $sformatf(" %s %0d/%0d", PORT_NAME[port], fell_at_sync[port], fell_at_pin[port])};
    end
    $display("handshakes high until their reset (synchronized/pin):%s", text);
    for (int port = 0; port < 5; port++) begin
      if ((at_sync[port] && fell_at_sync[port] == 0) || (at_pin[port] && fell_at_pin[port] == 0)) begin
        fail($sformatf("%s was never high up to its %s reset", PORT_NAME[port], at_sync[port] ? "synchronized" : "pin"));
      end
    end
  endtask

  // main

  initial begin
    int unsigned watchdog;

    wait (clocks_running);
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    case_dir = {case_dir, "/", test_name};
    load_case();

    case (test_name)
      "crossing_resets": watchdog = 2_500_000;
      "backpressure": watchdog = 300_000 + LONG_PAUSE;
      default: watchdog = 300_000;
    endcase
    fork
      begin
        wait (cycle >= watchdog);
        fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": begin
        test_power_up();
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RING_PERIOD * (RING_RESET_CYCLES + 2));
        flush_sources();
        test_reset_both();
      end
      "power_up": test_power_up();
      "crossing_resets": test_crossing_resets();
      "backpressure": test_backpressure();
      "settings": test_settings();
      "stream_align": test_stream_align();
      "selection", "global_warp", "bad_bands": test_sequence(frames);
      "edges": begin
        test_sequence(FRAMING_FRAME);
        refused_after_framing_error(FRAMING_FRAME);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    case (test_name)
      "reset_core": reset_windows(5'b01111, 5'b00000);
      "reset_ring": reset_windows(5'b10000, 5'b00000);
      "reset_both": reset_windows(5'b00000, 5'b11111);
      default: reset_windows(5'b00000, 5'b00000);
    endcase

    // nothing may come out after the last expected beat
    repeat (200) @(posedge core_clk);
    if (expected_address.size() > 0) begin
      fail($sformatf("%s still expected at the end", expected_label[0]));
    end
    $display("%s", gates.summary());
    pass();
  end

endmodule
