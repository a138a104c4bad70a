// A core reset alone after clk_tx has stopped raises no transmit-clock-stopped event
int tx_stops_core = 0;
int tx_stops_host = 0;
int irq_falls     = 0;
bit irq_watched   = 0;

// The event is counted where board_ctrl hands it to the core and where the
// host side takes it from its crossing, on falling edges so that the flops
// behind each pulse have settled. Only the RTL build has these nets.
`ifdef TX_PROBE
localparam bit TX_STOP_EVENTS_SEEN = 1;
always @(negedge dut.clk_core) if (dut.tx_stopped) tx_stops_core++;
always @(negedge host_clk) if (dut.host.event_host[5]) tx_stops_host++;
`else
localparam bit TX_STOP_EVENTS_SEEN = 0;
`endif

always @(negedge host_irq_n) if (irq_watched) irq_falls++;

// clk_tx stopped for 10 us while the synthesizer stays locked, then run
// again; the ports in the mask are up and go down and up with it
task automatic stop_tx_for_10_us(input int mask, input string what);
  logic [31:0] status;
  realtime     stopped_at;
  int          core_before, host_before;
  core_before = tx_stops_core;
  host_before = tx_stops_host;
  if (mask != 0) expect_port_downs();
  stopped_at = $realtime;
  synth_running = 0;
  for (int p = 0; p < PORTS; p++) if (mask[p]) wait_down(p, 8'h08, what);
  if ($realtime < stopped_at + 10.0e6) #(stopped_at + 10.0e6 - $realtime);
  check(synth_lock == 1'b1, $sformatf("%s: the synthesizer still reports lock after 10 us", what));
  synth_running = 1;
  wait_all_up(mask, what);

  bus_read(IRQ_STATUS, status);
  check(status[10] == 1'b1, $sformatf("%s: bit 10 set (IRQ_STATUS %08h)", what, status));
  check(tx_stops_core == core_before + 1 && tx_stops_host == host_before + 1,
        $sformatf("%s: one event, %0d in the core and %0d on the host side", what,
                  tx_stops_core - core_before, tx_stops_host - host_before));

  bus_write(IRQ_STATUS, IRQ_TX_STOPPED);
  bus_idle(2);
  bus_read(IRQ_STATUS, status);
  check(status[10] == 1'b0, $sformatf("%s: bit 10 clears by writing 0x400 (IRQ_STATUS %08h)", what, status));
  bus_write(IRQ_STATUS, IRQ_STICKY);
endtask

// The core PLL loses lock for 2 us with osc_rst low and only bit 10
// enabled. Bit 8 must be the only trace: bit 10 stays clear, no event
// crosses and host_irq_n never falls.
task automatic core_reset_with_tx_enabled(input string what);
  logic [31:0] status;
  int          core_before, host_before;
  bus_write(IRQ_ENABLE, IRQ_TX_STOPPED);
  bus_idle(2);
  bus_read(IRQ_STATUS, status);
  bus_idle(2);
  check(status[10:4] == 0 && host_irq_n === 1'b1,
        $sformatf("%s: nothing pending before the reset (IRQ_STATUS %08h, host_irq_n %b)", what, status,
                  host_irq_n));

  core_before = tx_stops_core;
  host_before = tx_stops_host;
  irq_falls   = 0;
  irq_watched = 1;
  core_reset_start();
  wait_us(2.0);
  core_reset_end();
  wait_writes_again(what);
  wait_us(2.0);

  bus_read(IRQ_STATUS, status);
  bus_idle(2);
  check(status[8] == 1'b1, $sformatf("%s: bit 8 set (IRQ_STATUS %08h)", what, status));
  check(status[10] == 1'b0, $sformatf("%s: bit 10 stays clear (IRQ_STATUS %08h)", what, status));
  check(tx_stops_core == core_before && tx_stops_host == host_before,
        $sformatf("%s: no transmit-clock-stopped event, %0d in the core and %0d on the host side", what,
                  tx_stops_core - core_before, tx_stops_host - host_before));
  check(irq_falls == 0 && host_irq_n === 1'b1,
        $sformatf("%s: host_irq_n stays high with bit 10 enabled (%0d falls, host_irq_n %b)", what, irq_falls,
                  host_irq_n));
  irq_watched = 0;

  bus_read(IRQ_ENABLE, status);
  check(status == IRQ_TX_STOPPED, $sformatf("%s: IRQ_ENABLE %08h kept", what, status));
  bus_write(IRQ_STATUS, IRQ_STICKY);
  bus_write(IRQ_ENABLE, 32'h0);
endtask

// One clk_tx stop before the first core reset and a second one before the
// next, so the reset finds an odd and then an even count of stops. The
// second stop, after a core reset, must still raise exactly one event.
task automatic test_core_reset_tx_stopped();
  if (!CORE_RELEASE_SEEN || !TX_STOP_EVENTS_SEEN) begin
    fail("core reset after clk_tx stops: this build does not show the core reset and event nets");
    return;
  end
  power_up();
  bring_up();
  bus_write(IRQ_STATUS, 32'hFFFF_FFFF);
  bus_write(IRQ_ENABLE, 32'h0);

  // odd count: the ports are up when clk_tx stops
  stop_tx_for_10_us(4'hF, "first clk_tx stop");
  for (int p = 0; p < PORTS; p++) disable_port(p);
  for (int p = 0; p < PORTS; p++) wait_down(p, 8'h10, "core reset after one clk_tx stop, ports disabled");
  bus_write(IRQ_STATUS, IRQ_STICKY);
  core_reset_with_tx_enabled("core reset after one clk_tx stop");

  // even count: the ports stay disabled after the core reset
  stop_tx_for_10_us(4'h0, "second clk_tx stop, after the core reset");
  core_reset_with_tx_enabled("core reset after two clk_tx stops");

  forget_rings();
  bring_up();
  check_traffic(4'hF, "after the core resets that followed clk_tx stops");
endtask
