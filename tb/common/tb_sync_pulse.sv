// sync_pulse between unrelated clocks, with each side reset alone and both together
`timescale 1ns/1ps
module tb_sync_pulse;
  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_rst = 1'b1;
  logic dst_rst = 1'b1;
  logic src_pulse = 1'b0;
  logic dst_pulse;

  // clk_osc and clk_core
  always #20.0 src_clk = !src_clk;
  always #6.65 dst_clk = !dst_clk;

  sync_pulse crossing (.*);

  int failures = 0;
  int checks   = 0;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s (at %0.1f ns)", what, $realtime);
    end
  endtask

  // destination pulses while the destination is out of reset
  int received = 0;

  always @(posedge dst_clk) if (!dst_rst && dst_pulse) received++;

  // source pulses since the source's last reset, whose parity is the toggle
  int sent = 0;

  task automatic send(input int gap_cycles);
    @(posedge src_clk);
    src_pulse <= 1'b1;
    @(posedge src_clk);
    src_pulse <= 1'b0;
    sent++;
    repeat (gap_cycles - 1) @(posedge src_clk);
  endtask

  // Reset releases fall at an arbitrary phase of both clocks.
  task automatic reset_destination(input real length_ns);
    #($urandom_range(0, 999) / 100.0);
    dst_rst = 1'b1;
    #(length_ns);
    dst_rst = 1'b0;
  endtask

  task automatic quiet_then_count(input int earlier, input int expected, input string what);
    repeat (40) @(posedge dst_clk);
    expect_true(received - earlier == expected,
                $sformatf("%s: %0d destination pulses, expected %0d", what, received - earlier, expected));
  endtask

  int earlier;

  initial begin
    // both sides out of reset, nothing sent
    #37.0;
    src_rst = 1'b0;
    dst_rst = 1'b0;
    quiet_then_count(0, 0, "both resets released");

    // One pulse at a time, each seen before the next. Two source cycles
    // (80 ns) is the shortest spacing that the header allows at these
    // clocks, so the streams use two to five.
    for (int n = 0; n < 10; n++) begin
      earlier = received;
      send(8);
      expect_true(received - earlier == 1, $sformatf("slow pulse %0d gives %0d destination pulses", n, received - earlier));
    end
    earlier = received;
    for (int n = 0; n < 201; n++) send($urandom_range(2, 5));
    quiet_then_count(earlier, 201, "201 pulses at two to five source cycles");
    for (int n = 0; n < 40; n++) begin
      earlier = received;
      repeat (n % 2 + 1) send(2);
      quiet_then_count(earlier, n % 2 + 1, $sformatf("burst %0d at the shortest spacing", n));
    end

    // the destination reset alone with the toggle at 1 and at 0
    expect_true(sent % 2 == 1, "the source toggle is at 1 before the first destination reset");
    for (int round = 0; round < 24; round++) begin
      earlier = received;
      reset_destination(round % 3 == 0 ? 2000.0 : 13.3 * (1 + round % 7));
      quiet_then_count(earlier, 0, $sformatf("destination reset %0d alone, toggle at %0d", round, sent % 2));

      // one pulse once the destination has settled
      earlier = received;
      send(8);
      quiet_then_count(earlier, 1, $sformatf("a pulse after destination reset %0d", round));
      if (round % 2 == 1) begin
        earlier = received;
        send(8);
        quiet_then_count(earlier, 1, $sformatf("a second pulse after destination reset %0d", round));
      end
    end

    // a pulse between two destination resets
    earlier = received;
    send(8);
    reset_destination(100.0);
    quiet_then_count(earlier, 1, "a pulse seen before a destination reset");

    // both sides reset together, the toggle at 1 and at 0
    for (int round = 0; round < 4; round++) begin
      if (sent % 2 == round % 2) send(8);
      earlier = received;
      #($urandom_range(0, 999) / 100.0);
      src_rst = 1'b1;
      dst_rst = 1'b1;
      #(round % 2 == 0 ? 2000.0 : 50.0);
      src_rst = 1'b0;
      dst_rst = 1'b0;
      sent = 0;
      quiet_then_count(earlier, 0, $sformatf("both sides reset %0d, toggle at %0d", round, 1 - round % 2));
      earlier = received;
      send(8);
      quiet_then_count(earlier, 1, "a pulse after both sides reset");
    end

    $display("sync_pulse: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "sync_pulse failed");
    $finish;
  end

  initial begin
    #2000000 $fatal(1, "tb_sync_pulse timed out");
  end
endmodule
