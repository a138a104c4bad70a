// Top-level testbench of outbox_top, with the reference model as far end
`timescale 1ps/1fs
module tb_top;
  import tb_report::*;
  import tb_frames::*;
  import tb_map::*;
  import tb_host::*;
  import tb_driver::*;
  import outbox_dpi_pkg::*;

  // clocks
  logic    clk_osc   = 1'b0;
  logic    host_clk  = 1'b0;
  logic    synth_clk = 1'b0;
  real     osc_ppm       = 30.0;
  bit      synth_running = 1;

  initial forever #(20000.0 * (1.0 + osc_ppm * 1.0e-6)) clk_osc = ~clk_osc;

  initial begin
    #3100;
    forever #5000 host_clk = ~host_clk;
  end

  initial begin
    #1700;
    forever begin
      #4000;
      if (synth_running) synth_clk = ~synth_clk;
    end
  end

  // design
  logic        board_rst_n = 1'b0;
  logic        synth_sclk, synth_sdata, synth_le, synth_lock;
  logic [3:0]  led;
  logic        host_rst_n;
  logic [21:2] host_a;
  wire  [31:0] host_d;
  logic [3:0]  host_be_n;
  logic        host_cs_n, host_we_n, host_rd_n;
  logic        host_ready, host_irq_n;
  logic [3:0]  rgmii_txc, rgmii_tx_ctl;
  logic [15:0] rgmii_txd;
  wire  [3:0]  rgmii_rxc, rgmii_rx_ctl;
  wire  [15:0] rgmii_rxd;
  logic [3:0]  phy_rst_n;
  wire  [3:0]  phy_int_n;
  logic        mdc;
  wire         mdio;

  outbox_top dut (.*);

  // host
  logic        drive_enable;
  logic [31:0] drive_value;
  logic [31:0] sentinel;

  // Strengths resolve only among drivers in one module, so the host's and
  // the monitor's drivers sit here: the host pulls, so a card that drives
  // against it wins and is seen, and undriven cycles float to the
  // monitor's weak random pattern.
  assign (pull0, pull1) host_d = drive_enable ? drive_value : 'z;
  assign (weak0, weak1) host_d = sentinel;
  assign (weak0, weak1) mdio = 1'b1;

  host_bus bus (.*);
  host_bus_monitor monitor (.*);

  host_driver driver = new();

  synth_model synth (.*);

  // PHY management, with the PHY of port p at address p + 1
  logic mdio_drive_enable;
  logic mdio_drive_value;

  assign mdio = mdio_drive_enable ? mdio_drive_value : 1'bz;

  mdio_phys #(.FIRST_ADDRESS(1)) management (
    .mdc, .mdio, .phy_rst_n, .drive_enable(mdio_drive_enable), .drive_value(mdio_drive_value));

  // PHYs and the far end
  localparam int FRAME_BUFFER = 2048;

  longint  far_frames  [PORTS];
  longint  far_aborted [PORTS];
  bit      log_frames = 0;
  bit      trace_frames = 0;
  realtime frame_start  [PORTS][$];
  int      frame_length [PORTS][$];
  bit      keep_frames  = 0;
  frame_t  kept         [PORTS][$];
  realtime far_poll     = 100_000.0;

  // frames the PHYs passed to the far end, by kind; a replay is a data
  // frame whose epoch, destination and sequence came before
  longint  phy_data_frames [PORTS];
  longint  phy_sync_frames [PORTS];
  longint  phy_replays     [PORTS];

  initial foreach (far_frames[p]) begin
    far_frames[p]      = 0;
    far_aborted[p]     = 0;
    phy_data_frames[p] = 0;
    phy_sync_frames[p] = 0;
    phy_replays[p]     = 0;
  end

  for (genvar p = 0; p < PORTS; p++) begin : port
    rgmii_phy #(.PORT(p)) phy (
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[4*p +: 4]),
      .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4*p +: 4]),
      .phy_rst_n(phy_rst_n[p]), .phy_int_n(phy_int_n[p]));

    bit sequence_seen [longint];

    // card to far end
    initial begin : to_far_end
      byte    buffer [0:FRAME_BUFFER-1];
      frame_t frame;
      int     code;
      longint key;
      forever begin
        @(phy.received_count);
        while (phy.received.size() != 0) begin
          frame = phy.received.pop_front();
          if (frame.data.size() > FRAME_BUFFER) begin
            fail($sformatf("port %0d sent a %0d-byte frame", p, frame.data.size()));
            continue;
          end
          foreach (frame.data[i]) buffer[i] = frame.data[i];
          if (log_frames) begin
            frame_start[p].push_back(frame.start);
            frame_length[p].push_back(frame.data.size());
          end
          if (keep_frames) kept[p].push_back(frame);
          far_frames[p]++;
          if (frame.data.size() >= 30 && (frame.data[14] & 8'h0F) == 8'h02) phy_sync_frames[p]++;
          if (frame.data.size() >= 30 && (frame.data[14] & 8'h0F) == 8'h01) begin
            phy_data_frames[p]++;
            key = longint'({frame.data[16], frame.data[17], frame.data[5][3:0], frame.data[22], frame.data[23]});
            if (sequence_seen.exists(key)) phy_replays[p]++;
            sequence_seen[key] = 1;
          end
          if (trace_frames)
            $display("FRAME %0d out %0.3f us, %0d bytes, type %0d, destination %0d, sequence %0d", p,
                     frame.start / 1.0e6, frame.data.size(), frame.data[14] & 8'h0F, frame.data[5] & 8'h0F,
                     {frame.data[22], frame.data[23]});
          code = ref_far_rx(p, longint'(frame.finish / 1000.0), buffer, frame.data.size());
          if (code == REF_FRAME_ABORTED) far_aborted[p]++;
          else scoreboard_result(code, $sformatf("port %0d frame to the far end", p));
        end
      end
    end

    // far end to card
    initial begin : from_far_end
      byte    buffer [0:FRAME_BUFFER-1];
      frame_t frame;
      int     length;
      forever begin
        #(far_poll);
        forever begin
          length = ref_far_tx(p, longint'($realtime / 1000.0), buffer);
          if (length <= 0) break;
          frame = new();
          for (int i = 0; i < length; i++) frame.data.push_back(buffer[i]);
          if (trace_frames)
            $display("FRAME %0d in %0.3f us, %0d bytes, flags %0d, destination %0d, cumulative %0d, bitmap %08h", p,
                     $realtime / 1.0e6, length, frame.data[15] & 8'h0F, frame.data[19] & 8'h0F,
                     {frame.data[22], frame.data[23]},
                     {frame.data[26], frame.data[27], frame.data[28], frame.data[29]});
          phy.send(frame);
        end
      end
    end
  end

  // Transmit FIFO writes and TX reset releases, to count releases that
  // come while the builder is in the middle of a frame.
  bit     builder_in_frame   [PORTS];
  longint tx_releases        [PORTS];
  longint tx_releases_mid    [PORTS];

  initial foreach (tx_releases[p]) begin
    builder_in_frame[p] = 0;
    tx_releases[p]      = 0;
    tx_releases_mid[p]  = 0;
  end

`ifdef TX_PROBE
  for (genvar p = 0; p < PORTS; p++) begin : tx_probe

    always @(posedge dut.clk_core) begin
      if (dut.g_port[p].port.txf_valid && dut.g_port[p].port.txf_ready) begin
        bit ended;
        ended = 0;
        for (int lane = 0; lane < 4; lane++)
          if (dut.g_port[p].port.txf_data[9 * lane + 8]) ended = 1;
        builder_in_frame[p] = !ended;
      end
    end

    always @(negedge dut.tx_rst[p]) begin
      tx_releases[p]++;
      if (builder_in_frame[p]) tx_releases_mid[p]++;
    end
  end
`endif

  // Completion memory collisions. The device may return a word mixed from
  // the old and the new contents when the host clock reads an address close
  // to the core clock's write of it, so the bench puts such a word into the
  // read latch whenever the two edges lie within collision_window. Only the
  // RTL build has the memory's nets, and only tests that set
  // collisions_modelled see such words.
  bit      collisions_modelled = 0;
  realtime collision_window    = 1000.0;
  longint  collisions          = 0;
  realtime ring_written_at [512];
  realtime core_written_at [512];

`ifdef COMPLETION_PROBE
  localparam bit COMPLETION_PROBE_SEEN = 1;

  realtime     ring_write_time    = -1.0e12;
  realtime     ring_read_time     = -1.0e12;
  logic [8:0]  ring_write_address = '0;
  logic [8:0]  ring_read_address  = '1;
  logic [31:0] ring_old_word;
  logic [31:0] ring_new_word;

  function automatic logic [31:0] mixed_word(input logic [31:0] old_word, input logic [31:0] new_word);
    return collisions[0] ? {old_word[31:16], new_word[15:0]} : {new_word[31:16], old_word[15:0]};
  endfunction

  // The block's read latch, ahead of its output register, is overwritten
  // 1 ps after the edge, once the RAM model's own assignments are done.
  always @(posedge dut.host.completions.rings.wr_clk) begin
    if (dut.host.completions.rings.wr_en) begin
      ring_write_time    = $realtime;
      ring_write_address = dut.host.completions.rings.wr_addr;
      ring_written_at[ring_write_address] = $realtime;
      ring_old_word      = dut.host.completions.rings.instantiated.block_ram.memory[ring_write_address][31:0];
      ring_new_word      = dut.host.completions.rings.wr_data;
      if (collisions_modelled && ring_read_address == ring_write_address
          && $realtime - ring_read_time <= collision_window) begin
        #1;
        collisions++;
        dut.host.completions.rings.instantiated.block_ram.read_b = {4'b0000, mixed_word(ring_old_word, ring_new_word)};
      end
    end
  end

  // the core's completion writes, before they cross to host_clk
  always @(posedge dut.host.completions.clk_core) begin
    for (int port = 0; port < 4; port++)
      if (dut.host.completions.wr_valid[port])
        core_written_at[{2'(port), dut.host.completions.wr_entry[port]}] = $realtime;
  end

  always @(posedge dut.host.completions.rings.rd_clk) begin
    if (dut.host.completions.rings.rd_en) begin
      ring_read_time    = $realtime;
      ring_read_address = dut.host.completions.rings.rd_addr;
      if (collisions_modelled && ring_read_address == ring_write_address
          && $realtime - ring_write_time <= collision_window) begin
        #1;
        collisions++;
        dut.host.completions.rings.instantiated.block_ram.read_b = {4'b0000, mixed_word(ring_old_word, ring_new_word)};
      end
    end
  end
`else
  localparam bit COMPLETION_PROBE_SEEN = 0;
`endif

  // the host bus edge that takes a write to one address
  clocking host_edge @(posedge host_clk);
    default input #1step;
    input host_cs_n, host_we_n, host_a, host_ready;
  endclocking

  task automatic wait_write_taken(input logic [21:0] address, output realtime taken);
    do @(host_edge);
    while (!(host_edge.host_cs_n == 1'b0 && host_edge.host_we_n == 1'b0 &&
             host_edge.host_a == address[21:2] && host_edge.host_ready == 1'b1));
    taken = $realtime;
  endtask

  // a frame from the far end's side, straight onto a PHY's receive line
  task automatic phy_send(input int port_index, input frame_t frame);
    case (port_index)
      0: port[0].phy.send(frame);
      1: port[1].phy.send(frame);
      2: port[2].phy.send(frame);
      3: port[3].phy.send(frame);
    endcase
  endtask

  // common steps of the tests
  int seed = 1;

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  // the far end has seen a number of frames from a port, or a failure
  task automatic wait_frames(input int port, input longint count, input real timeout_us = 500.0);
    realtime deadline;
    deadline = $realtime + timeout_us * 1.0e6;
    while (far_frames[port] < count && $realtime < deadline) #(10_000);
    if (far_frames[port] < count)
      fail($sformatf("port %0d sent %0d of %0d frames in %0.0f us", port, far_frames[port], count, timeout_us));
  endtask

  task automatic port_counter(input int port, input logic [13:0] offset, output logic [31:0] value);
    driver.read_register(port, offset, value);
  endtask

  // board reset, host reset, then wait for the core and the synthesizer
  task automatic power_up();
    logic [31:0] value;
    realtime     deadline;
    board_rst_n = 1'b0;
    wait_us(0.5);
    board_rst_n = 1'b1;
    bus_reset(8);
    bus_idle(4);
    bus_read(ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h", value));
    deadline = $realtime + 12.0e9;
    do begin
      bus_read(GLOBAL_STATUS, value);
      if (value[2:0] == 3'b111) break;
      wait_us(2.0);
    end while ($realtime < deadline);
    check(value[2:0] == 3'b111,
          $sformatf("core locked, synthesizer locked and core ready (GLOBAL_STATUS %08h at %s; synthesizer saw %0d bits in %0d words, lock %b)",
                    value, now(), synth.bits_shifted, synth.words_latched, synth_lock));
  endtask

  // configure and enable ports, then wait until each is up and the far end
  // has answered its sixteen syncs
  task automatic bring_up(input int mask = 4'hF, input int timeout_us = 100, input int retry_limit = 7);
    longint frames_before [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      frames_before[p] = far_frames[p];
      if (mask[p]) driver.configure_port(p, timeout_us, retry_limit, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      wait_up(p, $sformatf("port %0d up after enable", p));
      wait_frames(p, frames_before[p] + DESTINATIONS, 200.0);
    end
    wait_us(3.0);
  endtask

  task automatic wait_up(input int port, input string what);
    bit up;
    driver.wait_port_state(port, STATE_UP, 20000.0, up);
    check(up, $sformatf("%s (at %s)", what, now()));
    tb_phys::going_down[port] = 0;
  endtask

  // Cuts or restores a port's link and tells the reference model, so that
  // link-down completions become legal for what is outstanding.
  typedef enum int { CUT_CLOCK, CUT_SILENT, CUT_INTERRUPT } cut_t;

  task automatic cut_link(input int port, input cut_t how);
    tb_phys::going_down[port] = 1;
    driver.allow_outstanding(port, 1 << STATUS_LINK_DOWN);
    ref_link_event(port, 0);
    case (how)
      CUT_CLOCK:     tb_phys::rxc_running[port] = 0;
      CUT_SILENT:    tb_phys::silent[port] = 1;
      CUT_INTERRUPT: tb_phys::interrupt[port] = 1;
    endcase
  endtask

  task automatic restore_link(input int port);
    tb_phys::rxc_running[port] = 1;
    tb_phys::silent[port]      = 0;
    tb_phys::interrupt[port]   = 0;
    tb_phys::hold[port]        = 0;
    ref_link_event(port, 1);
  endtask

  // the host disables a port, so its outstanding messages may end with link down
  task automatic disable_port(input int port);
    tb_phys::going_down[port] = 1;
    driver.allow_outstanding(port, 1 << STATUS_LINK_DOWN, 1);
    driver.write_register(port, CONTROL, 32'h0);
  endtask

  // end of every test
  task automatic finish_test();
    int code;
    monitor.report();
    management.report();
    for (int p = 0; p < PORTS; p++) begin
      case (p)
        0: port[0].phy.report();
        1: port[1].phy.report();
        2: port[2].phy.report();
        3: port[3].phy.report();
      endcase
    end
    code = ref_final_check();
    check(code == REF_OK, $sformatf("reference model final check: %s",
                                    code == REF_OK ? "every submission completed" : ref_last_error()));
    report_scoreboard();
    ref_summary();
    $display("host bus: %0d writes, %0d reads", tb_host::writes, tb_host::reads);
    summary();
    if (failed != 0 || passed == 0) $fatal(1, "top-level test failed");
    $finish;
  endtask

  `include "top_smoke.sv"
  `include "top_r1.sv"
  `include "top_r2.sv"
  `include "top_r3.sv"
  `include "top_r4.sv"
  `include "top_r5.sv"
  `include "top_r6.sv"
  `include "top_r9.sv"
  `include "top_r10.sv"
  `include "top_r12.sv"
  `include "top_r14.sv"
  `include "top_resets.sv"
  `include "top_reset_timing.sv"
  `include "top_lock.sv"
  `include "top_model_cases.sv"
  `include "top_latency.sv"
  `include "top_cross_latency.sv"
  `include "top_cross_latency_short.sv"
  `include "top_ack_class.sv"
  `include "top_ack_length.sv"
  `include "top_tx_clock.sv"
  `include "top_statistics.sv"
  `include "top_mdio.sv"
  `include "top_interrupts.sv"
  `include "top_phy_irq.sv"
  `include "top_synth_reload.sv"
  `include "top_settings.sv"
  `include "top_torn_completion.sv"
  `include "top_queue_port_down.sv"
  `include "top_queue_lone_halves.sv"
  `include "top_queue_read_order.sv"
  `include "top_queue_core_reset_read.sv"
  `include "top_queue_resets.sv"
  `include "top_core_reset_tx.sv"

  initial begin
    string name;
    real   limit_us;
    void'($value$plusargs("seed=%d", seed));
    trace_frames = $test$plusargs("trace_frames");
    if (!$value$plusargs("test=%s", name)) name = "smoke";
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 20000.0;
    ref_reset(seed);
    for (int p = 0; p < PORTS; p++) begin
      tb_phys::ppm[p]   = real'(int'($urandom % 201) - 100);
      tb_phys::phase[p] = real'($urandom % 8000);
      tb_phys::obey_reset[p] = !$test$plusargs("phy_reset_ignored");
    end
    $display("test %s, seed %0d, receive clocks %0.0f %0.0f %0.0f %0.0f ppm", name, seed,
             tb_phys::ppm[0], tb_phys::ppm[1], tb_phys::ppm[2], tb_phys::ppm[3]);

    fork
      begin
        wait_us(limit_us);
        fail($sformatf("test %s did not finish within %0.0f us of simulated time", name, limit_us));
        finish_test();
      end
    join_none

    case (name)
      "smoke":             test_smoke();
      "r1_idle_loss":      test_r1_idle_loss();
      "r1_busy_loss":      test_r1_busy_loss();
      "r2_halves":         test_r2_halves();
      "r3_credit_read":    test_r3_credit_read();
      "r3_irq_clear":      test_r3_irq_clear();
      "r4_full_ring":      test_r4_full_ring();
      "r5_four_segment":   test_r5_four_segment();
      "r6_link_loss":      test_r6_link_loss();
      "r9_owned_writes":   test_r9_owned_writes();
      "r9_credit_overrun": test_r9_credit_overrun();
      "r9_flush_fill":     test_r9_flush_fill();
      "r10_ecc":           test_r10_ecc();
      "r12_bus_rate":      test_r12_bus_rate();
      "r14_line_rate":     test_r14_line_rate();
      "reset_host":        test_reset_host();
      "reset_core":        test_reset_core();
      "reset_core_release": test_reset_core_release();
      "reset_core_timing": test_reset_core_timing();
      "reset_port":        test_reset_port();
      "synth_lock_loss":   test_synth_lock_loss();
      "model_case":        test_model_case();
      "latency":           test_latency();
      "cross_latency":     test_cross_latency();
      "cross_latency_short": test_cross_latency_short();
      "ack_class":         test_ack_class();
      "ack_length":        test_ack_length();
      "tx_clock_stop":     test_tx_clock_stop();
      "tx_reset_mid_frame": test_tx_reset_mid_frame();
      "statistics":        test_statistics();
      "mdio":              test_mdio();
      "interrupts":        test_interrupts();
      "irq_tx_clock":      test_irq_tx_clock();
      "phy_irq":           test_phy_irq();
      "synth_reload":      test_synth_reload();
      "settings":          test_settings();
      "torn_completion":   test_torn_completion();
      "queue_port_down":   test_queue_port_down();
      "queue_lone_halves": test_queue_lone_halves();
      "queue_read_order":  test_queue_read_order();
      "queue_core_reset_read": test_queue_core_reset_read();
      "queue_resets":      test_queue_resets();
      "core_reset_tx_stopped": test_core_reset_tx_stopped();
      default:             fail($sformatf("unknown test %s", name));
    endcase
    finish_test();
  end

endmodule
