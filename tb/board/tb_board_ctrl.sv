// Self-checking testbench of board_ctrl
`timescale 1ns / 1ps
module tb_board_ctrl;
  localparam int    PHY_RESET_CYCLES = 100;
  localparam int    LOCK_ON_CYCLES   = 10;
  localparam int    HEARTBEAT_US     = 3;
  localparam real   OSC_PERIOD       = 40.0;
  localparam real   CORE_PERIOD      = 40.0 / 3.0;
  localparam int    TEST_PHY         = 5;
  localparam int    SWEEP_LAST_NS    = 200;
  localparam int    SWEEP_STEP_NS    = 5;
  localparam int    SWEEP_REGISTER   = 9;
  localparam int    CHECK_REGISTER   = 10;

  `include "synth_image.svh"

  // DUT connections
  logic        clk_osc = 1'b0;
  logic        board_rst_n = 1'b0;
  logic        clk_core;
  logic        core_rst;
  logic        core_locked_core;
  logic        synth_lock = 1'b0;
  logic        synth_sclk;
  logic        synth_sdata;
  logic        synth_le;
  logic        clk_tx = 1'b0;
  logic [3:0]  clk_rx = '0;
  logic [3:0]  port_tx_hold = '1;
  logic [3:0]  port_rx_hold = '1;
  logic [3:0]  tx_rst;
  logic [3:0]  rx_rst;
  logic        tick_1us;
  logic        synth_locked_core;
  logic [3:0]  rx_clock_alive_core;
  logic        tx_good_core;
  logic [3:0]  phy_int_n = '1;
  logic [3:0]  phy_irq_core;
  logic [3:0]  phy_rst_n;
  logic        loader_start = 1'b0;
  logic        loader_busy_core;
  logic        mdio_req = 1'b0;
  logic        mdio_read = 1'b0;
  logic [4:0]  mdio_phy = '0;
  logic [4:0]  mdio_reg = '0;
  logic [15:0] mdio_wdata = '0;
  logic        mdio_busy;
  logic [15:0] mdio_rdata;
  logic        mdc;
  logic        mdio_o;
  logic        mdio_oe;
  wire         mdio;
  logic [3:0]  port_up_core = '0;
  logic [3:0]  led;

  board_ctrl #(
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
    .SYNTH_STARTUP_CYCLES(20),
    .SYNTH_LOCK_TIMEOUT_CYCLES(3000),
    .SYNTH_LOCK_ON_CYCLES(LOCK_ON_CYCLES),
    .SYNTH_LOCK_OFF_CYCLES(3),
    .HEARTBEAT_US(HEARTBEAT_US)
  ) dut (
    .clk_osc, .board_rst_n, .clk_core, .core_rst, .core_locked_core,
    .synth_lock, .synth_sclk, .synth_sdata, .synth_le,
    .clk_tx, .clk_rx, .port_tx_hold, .port_rx_hold, .tx_rst, .rx_rst,
    .tick_1us, .synth_locked_core, .rx_clock_alive_core, .tx_good_core,
    .phy_int_n, .phy_irq_core, .phy_rst_n, .loader_start, .loader_busy_core,
    .mdio_req, .mdio_read, .mdio_phy, .mdio_reg, .mdio_wdata, .mdio_busy, .mdio_rdata,
    .mdc, .mdio_o, .mdio_oe, .mdio_i(mdio), .port_up_core, .led
  );

  assign mdio = mdio_oe ? mdio_o : 1'bz;
  pullup (mdio);

  tb_mdio_phy #(.ADDRESS(TEST_PHY)) phy (.mdc, .mdio);

  // clocks
  logic       tx_running = 1'b1;
  logic [3:0] rx_running = '1;

  always #(OSC_PERIOD / 2.0) clk_osc = !clk_osc;
  always #4.0 if (tx_running) clk_tx = !clk_tx;

  // receive clocks a few hundred ppm apart, with their own phases
  for (genvar p = 0; p < 4; p++) begin : g_rx_clock
    localparam real HALF_PERIOD = 4.0 + 0.0004 * (p - 1.5);
    initial begin
      #(1.3 * p);
      forever #(HALF_PERIOD) if (rx_running[p]) clk_rx[p] = !clk_rx[p];
    end
  end

  // checks
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR: %s", $realtime, message);
    end
  endtask

  realtime last_core_edge;
  realtime last_tx_edge;
  realtime last_rx_edge [4];
  int      core_edges = 0;

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    core_edges++;
  end
  always @(posedge clk_tx) last_tx_edge = $realtime;
  for (genvar p = 0; p < 4; p++) begin : g_rx_edge
    always @(posedge clk_rx[p]) last_rx_edge[p] = $realtime;
  end

  // every reset release lands on its own clock edge
  always @(negedge core_rst)
    check($realtime == last_core_edge, "core_rst released off a clk_core edge");
  for (genvar p = 0; p < 4; p++) begin : g_release
    always @(negedge tx_rst[p])
      check($realtime == last_tx_edge, $sformatf("tx_rst[%0d] released off a clk_tx edge", p));
    always @(negedge rx_rst[p])
      check($realtime == last_rx_edge[p], $sformatf("rx_rst[%0d] released off a clk_rx edge", p));
  end

  // synthesizer model: shifts on rising sclk, latches on rising LE, drops
  // lock at the first word of a load and locks a while after the last
  logic [31:0] synth_shift;
  int          synth_bits = 0;
  int          synth_words = 0;
  int          synth_word_errors = 0;
  realtime     synth_data_change = 0.0;
  realtime     synth_lock_delay = 2000.0;
  realtime     synth_lock_due = -1.0;

  always @(synth_sdata) begin
    synth_data_change = $realtime;
    #0.001 check(!synth_sclk, "synth_sdata changed while synth_sclk was high");
  end

  always @(posedge synth_sclk) begin
    check(!synth_le, "synth_sclk rose while synth_le was high");
    check($realtime - synth_data_change >= 79.0, "synth_sdata setup to synth_sclk below 80 ns");
    synth_shift = {synth_shift[30:0], synth_sdata};
    synth_bits++;
  end

  always @(posedge synth_le) begin
    if (synth_bits != 32 || synth_shift != synth_image_word(synth_words % SYNTH_IMAGE_WORDS)) begin
      synth_word_errors++;
      $display("%t synthesizer word %0d: %0d bits, 0x%08h, image 0x%08h", $realtime, synth_words,
               synth_bits, synth_shift, synth_image_word(synth_words % SYNTH_IMAGE_WORDS));
    end
    synth_bits = 0;
    synth_words++;
    if (synth_words % SYNTH_IMAGE_WORDS == 1) begin
      synth_lock     = 1'b0;
      synth_lock_due = -1.0;
    end
    if (synth_words % SYNTH_IMAGE_WORDS == 0) synth_lock_due = $realtime + synth_lock_delay;
  end

  always begin
    #10;
    if (synth_lock_due >= 0.0 && $realtime >= synth_lock_due) begin
      synth_lock     = 1'b1;
      synth_lock_due = -1.0;
    end
  end

  // tick spacing
  realtime tick_times [64];
  int      ticks = 0;

  always @(posedge clk_core) begin
    if (tick_1us && ticks < 64) tick_times[ticks] = $realtime;
    if (tick_1us) ticks++;
  end

  // waits with a time-out
  realtime wait_start;

  `define WAIT_FOR(condition, limit, what) \
    wait_start = $realtime; \
    while (!(condition) && $realtime - wait_start < (limit)) #1; \
    check((condition), $sformatf("%s not reached within %0.0f ns", what, limit));

  // Port control holds a port down after a TX stop and then lets it go, as
  // it does when it takes the port down and up again.
  task automatic cycle_tx_holds();
    port_tx_hold = '1;
    repeat (6) @(posedge clk_osc);
    port_tx_hold = '0;
  endtask

  task automatic mdio_access(input logic read, input logic [4:0] register_address,
                             input logic [15:0] data);
    @(posedge clk_core);
    mdio_req   <= 1'b1;
    mdio_read  <= read;
    mdio_phy   <= 5'(TEST_PHY);
    mdio_reg   <= register_address;
    mdio_wdata <= data;
    @(posedge clk_core);
    mdio_req   <= 1'b0;
    mdio_wdata <= 16'hXXXX;
    @(posedge clk_core);
    check(mdio_busy, "mdio_busy low right after a request");
    `WAIT_FOR(!mdio_busy, 40_000.0, "MDIO completion")
  endtask

  // frames on the wire as {opcode, PHY, register, data}
  logic [27:0] mdio_frames [$];

  always @(phy.frame_end) mdio_frames.push_back(phy.last_frame);

  function automatic string frame_text(input logic [27:0] frame);
    string operation;
    case (frame[27:26])
      2'b01:   operation = "write";
      2'b10:   operation = "read";
      default: operation = "bad opcode";
    endcase
    return $sformatf("%s PHY %0d register %0d data 0x%04h", operation, frame[25:21], frame[20:16],
                     frame[15:0]);
  endfunction

  realtime t_release;
  realtime t_stop;
  realtime t_dead;
  int      edges_at_lock;
  logic    heartbeat_before;
  int      frames_before;
  int      words_before;
  int      frame_errors_before;
  logic [27:0] sweep_frame;
  logic [27:0] check_write;
  logic [27:0] check_read;
  logic [15:0] sweep_register_before;
  logic        request_caught;
  logic        request_taken;
  int      sweep_runs = 0;
  int      sweep_frames_sent = 0;
  int      sweep_window_hits = 0;

  initial begin
    // power-on
    #500;
    check(core_rst && tx_rst == 4'hF && rx_rst == 4'hF, "resets not asserted in board reset");
    check(phy_rst_n == 4'h0, "PHY reset not asserted in board reset");
    board_rst_n = 1'b1;
    t_release = $realtime;

    `WAIT_FOR(dut.pll_locked, 5_000.0, "PLL lock")
    edges_at_lock = core_edges;
    check(core_rst, "core_rst low at PLL lock");
    `WAIT_FOR(!core_rst, 2_000.0, "core_rst release")
    check(core_edges - edges_at_lock >= 16,
          $sformatf("core_rst held %0d clk_core cycles after lock", core_edges - edges_at_lock));
    $display("core_rst released %0d clk_core cycles after PLL lock", core_edges - edges_at_lock);
    check(tx_rst == 4'hF, "tx_rst released before the synthesizer locked");

    `WAIT_FOR(phy_rst_n[0], 10_000.0, "PHY reset release")
    check(phy_rst_n == 4'hF, "PHY resets released apart");
    check($realtime - t_release >= PHY_RESET_CYCLES * OSC_PERIOD,
          $sformatf("PHY reset held only %0.0f ns", $realtime - t_release));

    // synthesizer image, lock and TX reset release
    `WAIT_FOR(synth_locked_core, 200_000.0, "synthesizer lock")
    check(synth_words == SYNTH_IMAGE_WORDS, $sformatf("%0d words loaded", synth_words));
    check(synth_word_errors == 0, "loaded words differ from the image");
    check(!loader_busy_core, "loader busy after lock");
    repeat (4) @(posedge clk_core);
    check(tx_good_core, "transmit clock not good with the synthesizer locked");
    port_tx_hold = '0;
    port_rx_hold = '0;
    repeat (10) @(posedge clk_core);
    check(tx_rst == 4'h0, "tx_rst held with the synthesizer locked");
    check(rx_rst == 4'h0, "rx_rst held with all clocks running");
    check(rx_clock_alive_core == 4'hF && tx_good_core, "a running clock reported dead");

    // port holds
    port_tx_hold[1] = 1'b1;
    port_rx_hold[2] = 1'b1;
    repeat (4) @(posedge clk_core);
    check(tx_rst == 4'b0010, $sformatf("tx_rst %b with TX hold on port 1", tx_rst));
    check(rx_rst == 4'b0100, $sformatf("rx_rst %b with RX hold on port 2", rx_rst));
    port_tx_hold = '0;
    port_rx_hold = '0;
    repeat (8) @(posedge clk_core);
    check(tx_rst == 4'h0 && rx_rst == 4'h0, "resets held after the holds dropped");

    // 1 us tick
    ticks = 0;
    wait (ticks == 21);
    for (int i = 1; i < 21; i++)
      check(tick_times[i] - tick_times[i-1] > 1000.0 - CORE_PERIOD - 0.01 &&
            tick_times[i] - tick_times[i-1] < 1000.0 + CORE_PERIOD + 0.01,
            $sformatf("tick interval %0.3f ns", tick_times[i] - tick_times[i-1]));
    $display("20 tick intervals span %0.3f ns", tick_times[20] - tick_times[0]);
    check(tick_times[20] - tick_times[0] > 20_000.0 - CORE_PERIOD - 0.01 &&
          tick_times[20] - tick_times[0] < 20_000.0 + CORE_PERIOD + 0.01, "20 ticks not 20 us");

    // receive clock 2 stops and comes back
    rx_running[2] = 1'b0;
    t_stop = $realtime;
    `WAIT_FOR(!rx_clock_alive_core[2], 3_000.0, "rx clock 2 reported dead")
    t_dead = $realtime;
    check(t_dead - t_stop > 1_500.0, $sformatf("rx clock 2 dead after only %0.0f ns", t_dead - t_stop));
    $display("rx clock 2 reported dead in clk_core %0.0f ns after it stopped", t_dead - t_stop);
    check(rx_rst[2], "rx_rst[2] not asserted for a dead clock");
    check(rx_clock_alive_core == 4'b1011 && rx_rst == 4'b0100, "another receive port affected");
    #2_000;
    check(rx_rst[2] && !rx_clock_alive_core[2], "rx port 2 revived without its clock");
    rx_running[2] = 1'b1;
    t_stop = $realtime;
    `WAIT_FOR(rx_clock_alive_core[2], 3_000.0, "rx clock 2 recovery")
    $display("rx clock 2 reported alive %0.0f ns after it restarted", $realtime - t_stop);
    repeat (6) @(posedge clk_core);
    check(rx_rst == 4'h0, "rx_rst[2] held after its clock returned");

    // Transmit clock stops and comes back. The TX resets stay asserted until
    // port control has held each port down, and port 2, held already, is
    // free as soon as the clock is good again.
    port_tx_hold[2] = 1'b1;
    tx_running = 1'b0;
    t_stop = $realtime;
    `WAIT_FOR(!tx_good_core, 3_000.0, "tx clock reported not good")
    check($realtime - t_stop > 1_500.0, "tx clock dead too early");
    #200;
    check(tx_rst == 4'hF, "tx_rst not asserted for a dead transmit clock");
    check(rx_rst == 4'h0, "rx_rst disturbed by the transmit clock");
    tx_running = 1'b1;
    `WAIT_FOR(tx_good_core, 3_000.0, "tx clock recovery")
    port_tx_hold[2] = 1'b0;
    #3_000;
    check(tx_rst == 4'b1011, $sformatf("tx_rst %b, only port 2 was held down", tx_rst));
    port_tx_hold[0] = 1'b1;
    repeat (6) @(posedge clk_osc);
    port_tx_hold[0] = 1'b0;
    repeat (6) @(posedge clk_core);
    check(tx_rst == 4'b1010, $sformatf("tx_rst %b after holding ports 0 and 2 down", tx_rst));
    cycle_tx_holds();
    repeat (6) @(posedge clk_core);
    check(tx_rst == 4'h0, "tx_rst held after every port was held down");

    // MDIO write, read back, and a read of a preset register
    mdio_access(1'b0, 5'd4, 16'hA5C3);
    check(phy.registers[4] == 16'hA5C3, $sformatf("PHY register 4 is 0x%04h", phy.registers[4]));
    mdio_access(1'b1, 5'd4, 16'h0000);
    check(mdio_rdata == 16'hA5C3, $sformatf("MDIO read 0x%04h, wrote 0xA5C3", mdio_rdata));
    mdio_access(1'b1, 5'd2, 16'h0000);
    check(mdio_rdata == 16'h0141, $sformatf("MDIO read 0x%04h from register 2", mdio_rdata));
    check(phy.frames == 3 && phy.frame_errors == 0, "PHY saw malformed or missing frames");

    // loader restart
    @(posedge clk_core);
    loader_start <= 1'b1;
    @(posedge clk_core);
    loader_start <= 1'b0;
    #0.1;
    check(loader_busy_core, "loader_busy_core low right after loader_start");
    `WAIT_FOR(!synth_locked_core, 2_000.0, "lock withdrawn during reload")
    check(tx_rst == 4'hF, "tx_rst released during reload");
    `WAIT_FOR(synth_locked_core, 200_000.0, "lock after reload")
    check(synth_words == 2 * SYNTH_IMAGE_WORDS, $sformatf("%0d words after reload", synth_words));
    check(synth_word_errors == 0, "reloaded words differ from the image");
    check(!loader_busy_core, "loader busy after reload");
    repeat (10) @(posedge clk_core);
    check(tx_rst == 4'hF, "tx_rst released after a reload before the ports were held down");
    cycle_tx_holds();

    // lock time-out: the synthesizer stays unlocked until the loader writes again
    synth_lock_delay = 150_000.0;
    @(posedge clk_core);
    loader_start <= 1'b1;
    @(posedge clk_core);
    loader_start <= 1'b0;
    wait (synth_words == 3 * SYNTH_IMAGE_WORDS + 1);
    synth_lock_delay = 2000.0;
    `WAIT_FOR(synth_locked_core, 400_000.0, "lock after a timed-out load")
    check(synth_words == 4 * SYNTH_IMAGE_WORDS,
          $sformatf("%0d words after a lock time-out", synth_words));
    check(synth_word_errors == 0, "rewritten words differ from the image");

    // PHY interrupt and LEDs
    phy_int_n[3] = 1'b0;
    repeat (4) @(posedge clk_core);
    check(phy_irq_core == 4'b1000, $sformatf("phy_irq_core %b", phy_irq_core));
    phy_int_n[3] = 1'b1;
    port_up_core = 4'b0010;
    repeat (3) @(posedge clk_core);
    check(led[2:0] == 3'b111, $sformatf("LEDs %b with everything up", led));
    heartbeat_before = led[3];
    `WAIT_FOR(led[3] != heartbeat_before, 2 * HEARTBEAT_US * 1000.0 + 100.0, "heartbeat LED toggle")

    // core PLL loses lock in the middle of an MDIO read: core_rst and the
    // port resets assert without clk_core, and the frame still runs out
    frames_before = phy.frames;
    @(posedge clk_core);
    mdio_req  <= 1'b1;
    mdio_read <= 1'b1;
    mdio_phy  <= 5'(TEST_PHY);
    mdio_reg  <= 5'd2;
    @(posedge clk_core);
    mdio_req  <= 1'b0;
    #15_000;
    dut.core_pll.lose_lock = 1'b1;
    #1;
    check(core_rst, "core_rst not asserted at once on PLL lock loss");
    #5;
    check(tx_rst == 4'hF && rx_rst == 4'hF, "port resets not asserted with the core in reset");
    #2_000;
    dut.core_pll.lose_lock = 1'b0;
    `WAIT_FOR(dut.pll_locked, 5_000.0, "PLL relock")
    edges_at_lock = core_edges;

    // requests in the first clk_core cycle after the core reset ends
    @(negedge core_rst);
    check(core_edges - edges_at_lock >= 16, "core_rst held under 16 cycles after relock");
    words_before  = synth_words;
    mdio_req      = 1'b1;
    mdio_reg      = 5'd4;
    loader_start  = 1'b1;
    @(posedge clk_core);
    check(mdio_busy, "MDIO taken while the interrupted frame was still running");
    mdio_req     <= 1'b0;
    loader_start <= 1'b0;
    @(posedge clk_core);
    check(loader_busy_core, "loader_start in the first cycle after reset was lost");
    check(mdio_rdata == 16'h0000, "mdio_rdata not cleared by the core reset");
    repeat (10) @(posedge clk_core);
    check(tx_rst == 4'hF, "tx_rst released during the reload");
    check(rx_rst == 4'h0, "rx_rst held after the core came back");
    `WAIT_FOR(!mdio_busy, 40_000.0, "end of the interrupted MDIO frame")
    check(phy.frames == frames_before + 1 && phy.frame_errors == 0,
          $sformatf("interrupted MDIO frame did not run out cleanly (%0d frames, %0d errors)", phy.frames - frames_before, phy.frame_errors));
    mdio_access(1'b1, 5'd4, 16'h0000);
    check(mdio_rdata == 16'hA5C3, $sformatf("MDIO read 0x%04h after the core reset", mdio_rdata));
    `WAIT_FOR(synth_locked_core, 200_000.0, "lock after the reload requested at reset release")
    check(synth_words == words_before + SYNTH_IMAGE_WORDS,
          $sformatf("%0d words after the reload", synth_words - words_before));
    check(synth_word_errors == 0, "words differ from the image after the core reset");
    cycle_tx_holds();
    repeat (10) @(posedge clk_core);
    check(tx_rst == 4'h0, "tx_rst held after the reload");

    // board reset in the middle of a load, then a clean power-on sequence
    @(posedge clk_core);
    loader_start <= 1'b1;
    @(posedge clk_core);
    loader_start <= 1'b0;
    wait (synth_words == words_before + SYNTH_IMAGE_WORDS + 2 && synth_bits == 12);
    board_rst_n = 1'b0;
    #1;
    check(core_rst && tx_rst == 4'hF && rx_rst == 4'hF, "resets not asserted at once by board_rst_n");
    check(phy_rst_n == 4'h0 && !synth_le && !synth_sclk, "board outputs not reset by board_rst_n");
    #500;
    synth_bits  = 0;
    synth_words = 0;
    board_rst_n = 1'b1;
    t_release   = $realtime;
    `WAIT_FOR(!core_rst, 10_000.0, "core_rst release after board reset")
    `WAIT_FOR(synth_locked_core, 200_000.0, "lock after board reset")
    check(synth_words == SYNTH_IMAGE_WORDS && synth_word_errors == 0,
          $sformatf("%0d words, %0d wrong, after board reset", synth_words, synth_word_errors));
    check($realtime - t_release >= PHY_RESET_CYCLES * OSC_PERIOD && phy_rst_n == 4'hF,
          "PHY reset sequence not repeated after board reset");
    cycle_tx_holds();
    repeat (10) @(posedge clk_core);
    check(tx_rst == 4'h0 && rx_rst == 4'h0, "port resets held after board reset");

    // Core PLL lock lost at each delay after an MDIO write is taken. The
    // engine may send the frame or drop it, but a frame it sends must be
    // exactly the one requested. The window that matters is about 80 ns
    // wide, from the request synchronizer's first stage catching the
    // request to the engine taking it, and the sweep must land in it.
    for (int loss_delay = 0; loss_delay <= SWEEP_LAST_NS; loss_delay += SWEEP_STEP_NS) begin
      sweep_runs++;
      sweep_frame = {2'b01, 5'(TEST_PHY), 5'(SWEEP_REGISTER), 16'hC000 | 16'(loss_delay)};
      sweep_register_before = phy.registers[SWEEP_REGISTER];
      frame_errors_before   = phy.frame_errors;
      mdio_frames.delete();

      @(posedge clk_core);
      mdio_req   <= 1'b1;
      mdio_read  <= 1'b0;
      mdio_phy   <= sweep_frame[25:21];
      mdio_reg   <= sweep_frame[20:16];
      mdio_wdata <= sweep_frame[15:0];
      @(posedge clk_core);
      mdio_req   <= 1'b0;
      mdio_read  <= 1'bx;
      mdio_phy   <= 5'bx;
      mdio_reg   <= 5'bx;
      mdio_wdata <= 16'hXXXX;
      #(loss_delay);
      request_caught = dut.mdio.request_sync.meta || dut.mdio.request_sync.stable;
      request_taken  = dut.mdio.state != dut.mdio.MDIO_IDLE;
      if (request_caught && !request_taken) sweep_window_hits++;
      dut.core_pll.lose_lock = 1'b1;
      #2_000;
      dut.core_pll.lose_lock = 1'b0;

      // core back, engine idle
      `WAIT_FOR(dut.pll_locked, 5_000.0, "PLL relock in the MDIO sweep")
      `WAIT_FOR(!core_rst, 2_000.0, "core_rst release in the MDIO sweep")
      `WAIT_FOR(!mdio_busy, 40_000.0, "mdio_busy clear after the core reset")
      check(mdio_frames.size() <= 1,
            $sformatf("lock lost %0d ns after an MDIO write: %0d frames sent", loss_delay,
                      mdio_frames.size()));
      foreach (mdio_frames[i])
        check(mdio_frames[i] == sweep_frame,
              $sformatf("lock lost %0d ns after an MDIO write: sent %s, requested %s", loss_delay,
                        frame_text(mdio_frames[i]), frame_text(sweep_frame)));
      check(phy.frame_errors == frame_errors_before,
            $sformatf("lock lost %0d ns after an MDIO write: malformed frame", loss_delay));
      check(phy.registers[SWEEP_REGISTER] ==
            (mdio_frames.size() != 0 ? sweep_frame[15:0] : sweep_register_before),
            $sformatf("lock lost %0d ns after an MDIO write: PHY register %0d is 0x%04h",
                      loss_delay, SWEEP_REGISTER, phy.registers[SWEEP_REGISTER]));
      if (mdio_frames.size() != 0) sweep_frames_sent++;

      // fresh write and read
      check_write = {2'b01, 5'(TEST_PHY), 5'(CHECK_REGISTER), ~sweep_frame[15:0]};
      check_read  = {2'b10, check_write[25:0]};
      mdio_frames.delete();
      mdio_access(1'b0, 5'(CHECK_REGISTER), check_write[15:0]);
      mdio_access(1'b1, 5'(CHECK_REGISTER), 16'h0000);
      check(mdio_rdata == check_write[15:0],
            $sformatf("lock lost %0d ns after an MDIO write: later read 0x%04h, wrote 0x%04h",
                      loss_delay, mdio_rdata, check_write[15:0]));
      check(mdio_frames.size() == 2 && mdio_frames[0] == check_write && mdio_frames[1] == check_read,
            $sformatf("lock lost %0d ns after an MDIO write: %0d frames for a later write and read",
                      loss_delay, mdio_frames.size()));
    end
    $display("MDIO sweep: lock lost at %0d delays, %0d in the synchronizer window, %0d frames sent",
             sweep_runs, sweep_window_hits, sweep_frames_sent);
    check(sweep_window_hits > 0, "MDIO sweep never lost lock between synchronizer and engine");
    check(sweep_frames_sent > 0 && sweep_frames_sent < sweep_runs,
          "MDIO sweep did not cover both a dropped and a sent frame");
    cycle_tx_holds();
    repeat (10) @(posedge clk_core);
    check(tx_rst == 4'h0 && rx_rst == 4'h0, "port resets held after the MDIO sweep");

    if (errors != 0) $fatal(1, "tb_board_ctrl: FAIL, %0d errors", errors);
    $display("tb_board_ctrl: PASS");
    $finish;
  end

  initial begin
    #8_000_000;
    $fatal(1, "tb_board_ctrl: FAIL, time-out");
  end
endmodule

// PHY management model: clause 22 frames on MDIO, sampled on rising MDC,
// read data driven 290 ns after rising MDC, near the 300 ns limit
module tb_mdio_phy #(
  parameter int  ADDRESS = 5,
  parameter real OUTPUT_DELAY = 290.0
) (
  input logic mdc,
  inout wire  mdio
);
  logic [15:0] registers [32];
  int          frames = 0;
  int          frame_errors = 0;
  logic [27:0] last_frame;
  event        frame_end;
  logic        drive = 1'b0;
  logic        drive_value = 1'b1;
  realtime     last_rise = 0.0;

  assign mdio = drive ? drive_value : 1'bz;

  initial begin
    for (int i = 0; i < 32; i++) registers[i] = 16'h0000;
    registers[2] = 16'h0141;
  end

  task automatic next_bit(output logic value);
    @(posedge mdc);
    if (last_rise != 0.0 && $realtime - last_rise != 400.0) begin
      frame_errors++;
      $display("%t PHY: MDC period %0.1f ns", $realtime, $realtime - last_rise);
    end
    last_rise = $realtime;
    value = mdio;
  endtask

  initial begin
    logic        value;
    int          ones;
    logic [1:0]  opcode;
    logic [4:0]  phy_address;
    logic [4:0]  register_address;
    logic [1:0]  turnaround;
    logic [15:0] data;
    forever begin
      // preamble and start; MDC only runs within a frame
      last_rise = 0.0;
      ones = 0;
      next_bit(value);
      while (value === 1'b1) begin
        ones++;
        next_bit(value);
      end
      if (ones < 32 || value !== 1'b0) frame_errors++;
      next_bit(value);
      if (value !== 1'b1) frame_errors++;
      for (int i = 1; i >= 0; i--) begin next_bit(value); opcode[i] = value; end
      for (int i = 4; i >= 0; i--) begin next_bit(value); phy_address[i] = value; end
      for (int i = 4; i >= 0; i--) begin next_bit(value); register_address[i] = value; end
      if (opcode == 2'b10) begin
        // read: turnaround, then data after each rising edge
        next_bit(value);
        if (value !== 1'bz && value !== 1'b1) frame_errors++;
        #(OUTPUT_DELAY) begin
          drive       = phy_address == 5'(ADDRESS);
          drive_value = 1'b0;
        end
        data = registers[register_address];
        for (int i = 15; i >= 0; i--) begin
          next_bit(value);
          #(OUTPUT_DELAY) drive_value = data[i];
        end
        @(posedge mdc);
        #(OUTPUT_DELAY) drive = 1'b0;
        last_frame = {opcode, phy_address, register_address, data};
        frames++;
        -> frame_end;
      end else if (opcode == 2'b01) begin
        for (int i = 1; i >= 0; i--) begin next_bit(value); turnaround[i] = value; end
        if (turnaround != 2'b10) frame_errors++;
        for (int i = 15; i >= 0; i--) begin next_bit(value); data[i] = value; end
        if (phy_address == 5'(ADDRESS)) registers[register_address] = data;
        last_frame = {opcode, phy_address, register_address, data};
        frames++;
        -> frame_end;
      end else begin
        frame_errors++;
      end
    end
  end
endmodule
