// Host bus slave. The bus is sampled in I/O registers and answered from
// registered outputs. Host-side registers and the completion rings, which
// live here by the pins, answer with three wait states. Two 32-bit writes to
// the halves of one 64-bit word are packed into one entry, and each entry
// crosses to the core in its own port's queue, or in the register queue for
// core register accesses. A register access carries the write counts of the
// port queues, so it never passes an earlier write.
module host_slave #(
  // pin flip-flops in the I/O cells; clear for out-of-context builds
  /* verilator lint_off UNUSEDPARAM */
  parameter bit IO_REGISTERS = 1'b1
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk_host,
  input  logic              host_rst_n,
  input  logic [21:2]       host_a,
  input  logic [31:0]       host_d_in,
  output logic [31:0]       host_d_out,
  output logic              host_d_oe,
  input  logic [3:0]        host_be_n,
  input  logic              host_cs_n,
  input  logic              host_we_n,
  input  logic              host_rd_n,
  output logic              host_ready,
  output logic              host_irq_n,

  input  logic              clk_core,
  input  logic              core_rst,
  output logic [3:0]        cmd_valid,
  input  logic [3:0]        cmd_ready,
  output logic [3:0][1:0]   cmd_kind,
  output logic [3:0][6:0]   cmd_entry,
  output logic [3:0][3:0]   cmd_segment,
  output logic [3:0][4:0]   cmd_word,
  output logic [3:0][63:0]  cmd_data,
  output logic [3:0][7:0]   cmd_be,
  output logic [3:0][1:0]   cmd_inject,
  output logic              reg_valid,
  output logic              reg_write,
  output logic [21:2]       reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic              reg_rvalid,
  input  logic [31:0]       reg_rdata,
  output logic              host_reset_core,
  input  logic [3:0]        host_reset_done,
  input  logic [3:0]        port_idle,
  input  logic [3:0]        comp_wr_valid,
  input  logic [3:0][6:0]   comp_wr_entry,
  input  logic [3:0][31:0]  comp_wr_data,
  input  logic [3:0][7:0]   comp_producer,
  input  logic [3:0][15:0]  freed_slots,
  input  logic [3:0]        port_state_change,
  input  logic              core_locked,
  input  logic              synth_locked,
  input  logic              synth_lock_lost,
  input  logic              tx_clock_stopped
);
  import host_pkg::*;

  // resets
  logic host_rst;
  logic core_down;
  logic host_rst_at_core;

  // The host-side synchronizers of the core reset take it from a copy of
  // their own, set with core_rst and released one core cycle after it, so
  // that the placer can put it by them. The release from board_ctrl's flop
  // crossed the die in more than the 10 ns of the host clock.
  (* keep *) logic core_rst_host;

  always_ff @(posedge clk_core or posedge core_rst) begin
    if (core_rst) core_rst_host <= 1'b1;
    else          core_rst_host <= 1'b0;
  end

  sync_reset host_reset_sync (.clk(clk_host), .rst_in(!host_rst_n), .rst_out(host_rst));
  sync_reset core_down_sync (.clk(clk_host), .rst_in(core_rst_host), .rst_out(core_down));
  sync_reset host_reset_at_core_sync (.clk(clk_core), .rst_in(!host_rst_n), .rst_out(host_rst_at_core));

  // Host reset cleanup. A core reset starts it too, so that the rings clear
  // their completion entries before the first write after either reset.
  // Each port's done flag must be seen low once, because it may still be high
  // from the previous cleanup when this one starts. The drops are recorded
  // while the host reset is still held, because a port may finish its
  // cleanup before the reset pin is released.
  logic       cleanup_start;
  logic [3:0] done_dropped;

  assign cleanup_start = host_rst_at_core | core_rst;

  always_ff @(posedge clk_core or posedge cleanup_start) begin
    if (cleanup_start)                                              host_reset_core <= 1'b1;
    else if (host_reset_core && &done_dropped && &host_reset_done) host_reset_core <= 1'b0;
  end

  always_ff @(posedge clk_core or posedge core_rst) begin
    if (core_rst)              done_dropped <= '0;
    else if (!host_reset_core) done_dropped <= '0;
    else                       done_dropped <= done_dropped | ~host_reset_done;
  end

  logic cleanup_host;
  logic copies_rst;
  logic event_host_rst;

  sync_bit #(.RESET_VALUE(1'b1)) cleanup_sync (
    .clk(clk_host), .rst(host_rst), .d(host_reset_core), .q(cleanup_host));

  // Host copies of core counts restart once the core has settled at zero.
  // They need a few cycles to follow the core again, so the bus counts as
  // ready only after copies_settled, which takes longer than sync_count and
  // waits for the completion rings' zeroing sweep.
  logic [3:0] copies_settle;
  logic       copies_settled;
  logic       rings_sweeping;

  sync_reset copies_reset_sync (
    .clk(clk_host), .rst_in(host_rst | core_down | cleanup_host), .rst_out(copies_rst));

  always_ff @(posedge clk_host or posedge copies_rst) begin
    if (copies_rst) copies_settle <= '1;
    else            copies_settle <= {copies_settle[2:0], 1'b0};
  end

  assign copies_settled = !copies_settle[3] && !rings_sweeping;

  assign event_host_rst = host_rst | core_down;

  // completion rings, written and read on clk_host
  logic [3:0][7:0] producer;
  logic [8:0]      ring_entry;
  logic [8:0]      ring_entry_sampled;
  logic [31:0]     ring_word;
  logic            ring_bypass;
  logic [31:0]     ring_bypass_word;

  host_completions completions (
    .clk_core, .core_rst,
    .wr_valid(comp_wr_valid), .wr_entry(comp_wr_entry), .wr_data(comp_wr_data),
    .producer_in(comp_producer),
    .clk_host, .host_rst, .copies_rst, .sweeping(rings_sweeping), .producer,
    .rd_entry(ring_entry), .rd_entry_sampled(ring_entry_sampled), .rd_word(ring_word),
    .bypass(ring_bypass), .bypass_word(ring_bypass_word));

  // core counts
  logic [15:0] freed      [4];
  logic [15:0] freed_base [4];
  logic [15:0] freed_host [4];

  for (genvar p = 0; p < 4; p++) begin : port_counts
    sync_count #(.WIDTH(16)) freed_sync (
      .src_clk(clk_core), .src_rst(core_rst), .src_count(freed_slots[p]),
      .dst_clk(clk_host), .dst_rst(copies_rst), .dst_count(freed[p]));

    // The pool's count runs on across a host reset, and its cleanup frees
    // slots, so the host side counts from the core's value once every port
    // has finished and the copy has settled. The bus opens only after that.
    // No reset is needed, because both registers are loaded in every cycle
    // in which the copies are not settled, which covers their reset.
    always_ff @(posedge clk_host) begin
      if (!copies_settled) begin
        freed_base[p] <= freed[p];
        freed_host[p] <= '0;
      end else begin
        freed_host[p] <= freed[p] - freed_base[p];
      end
    end
  end

  // Status events cross as 2-bit Gray counts rather than toggles, so two
  // events in consecutive core cycles can never cancel out.
  logic       event_core_rst;
  logic [5:0] event_core;
  logic [5:0] event_host;

  assign event_core_rst = core_rst | host_rst_at_core;
  assign event_core     = {tx_clock_stopped, synth_lock_lost, port_state_change};

  for (genvar i = 0; i < 6; i++) begin : event_counts
    logic [1:0] count_core;
    logic [1:0] count_host;
    logic [1:0] count_seen;

    always_ff @(posedge clk_core or posedge event_core_rst) begin
      if (event_core_rst)     count_core <= '0;
      else if (event_core[i]) count_core <= count_core + 1'b1;
    end

    sync_count #(.WIDTH(2)) event_sync (
      .src_clk(clk_core), .src_rst(event_core_rst), .src_count(count_core),
      .dst_clk(clk_host), .dst_rst(event_host_rst), .dst_count(count_host));

    always_ff @(posedge clk_host or posedge event_host_rst) begin
      if (event_host_rst) count_seen <= '0;
      else                count_seen <= count_host;
    end

    assign event_host[i] = count_host != count_seen;
  end

  logic core_locked_host;
  logic synth_locked_host;

  sync_bit #(.WIDTH(2)) lock_sync (
    .clk(clk_host), .rst(host_rst), .d({synth_locked, core_locked}),
    .q({synth_locked_host, core_locked_host}));

  // Crossing queues, four for the ports and one for core registers. All
  // five reset together, and the host side counts as in reset while any of
  // them is. Each registers its RAM write port, because the push register
  // feeds all five and the RAMs sit far apart.
  localparam int REGISTER_QUEUE = 4;

  // Writes that can still arrive once host_ready falls: two bus edges, the
  // sampled request, stage two, the packer hold and its output register,
  // one read entry, and the registered room flag.
  localparam int WRITE_SLACK = 9;

  entry_t          push_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t          packed_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            push_full_word;
  logic            push_control;
  logic            packed_valid;
  logic [4:0]      push;
  logic [4:0]      queue_wr_in_reset;
  logic [4:0]      queue_rd_in_reset;
  logic [4:0]      queue_rd_valid;
  logic [4:0]      queue_pop;
  logic [4:0]      queue_room;
  logic            queues_reset;
  port_entry_t [3:0] port_queue_data;
  register_entry_t register_push_data;
  register_entry_t register_queue_data;
  logic [3:0][15:0] push_count;
  logic [3:0][1:0] inject_pending;

  // CONTROL bits 1 and 2 request an injection, and read as zero
  logic control_write;

  assign control_write = push_control;

  sync_reset queues_reset_sync (.clk(clk_host), .rst_in(|queue_wr_in_reset), .rst_out(queues_reset));

  for (genvar p = 0; p < 4; p++) begin : port_queues
    logic [9:0] wr_used;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       wr_ready;
    logic [9:0] rd_used;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        full_word;
    port_entry_t push_data;

    // the first full pool word after a CONTROL write carries its injection
    assign full_word = push_full_word;

    assign push_data.target      = push_entry.target;
    assign push_data.address     = push_entry.address[18:3];
    assign push_data.byte_enable = push_entry.byte_enable;
    assign push_data.data        = push_entry.data;
    assign push_data.inject      = full_word ? inject_pending[p] : 2'b00;

    async_fifo #(.WIDTH(PORT_ENTRY_W), .DEPTH_LOG2(9), .WRITE_REG(1'b1)) queue (
      .wr_clk(clk_host), .wr_rst(host_rst), .wr_valid(push[p]), .wr_ready,
      .wr_data(push_data), .wr_used, .wr_in_reset(queue_wr_in_reset[p]),
      .rd_clk(clk_core), .rd_rst(core_rst_host), .rd_valid(queue_rd_valid[p]), .rd_ready(queue_pop[p]),
      .rd_data(port_queue_data[p]), .rd_used, .rd_in_reset(queue_rd_in_reset[p]));

    always_ff @(posedge clk_host or posedge queues_reset) begin
      if (queues_reset) begin
        queue_room[p]     <= 1'b0;
        push_count[p]     <= '0;
        inject_pending[p] <= '0;
      end else begin
        queue_room[p] <= wr_used < 10'(512 - WRITE_SLACK);
        if (push[p]) push_count[p] <= push_count[p] + 1'b1;
        if (push[REGISTER_QUEUE] && control_write && push_entry.address[15:14] == 2'(p))
          inject_pending[p] <= inject_pending[p] | {push_entry.data[1], push_entry.data[2]};
        else if (push[p] && full_word)
          inject_pending[p] <= '0;
      end
    end
  end

  assign register_push_data.read    = push_entry.read;
  assign register_push_data.address = {push_entry.address, push_entry.upper};
  assign register_push_data.data    = push_entry.data[31:0];
  assign register_push_data.counts  = push_count;

  logic [4:0] register_wr_used;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       register_wr_ready;
  logic [4:0] register_rd_used;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(REGISTER_ENTRY_W), .DEPTH_LOG2(4), .WRITE_REG(1'b1)) register_queue (
    .wr_clk(clk_host), .wr_rst(host_rst), .wr_valid(push[REGISTER_QUEUE]), .wr_ready(register_wr_ready),
    .wr_data(register_push_data), .wr_used(register_wr_used),
    .wr_in_reset(queue_wr_in_reset[REGISTER_QUEUE]),
    .rd_clk(clk_core), .rd_rst(core_rst_host), .rd_valid(queue_rd_valid[REGISTER_QUEUE]),
    .rd_ready(queue_pop[REGISTER_QUEUE]), .rd_data(register_queue_data), .rd_used(register_rd_used),
    .rd_in_reset(queue_rd_in_reset[REGISTER_QUEUE]));

  always_ff @(posedge clk_host or posedge queues_reset) begin
    if (queues_reset) queue_room[REGISTER_QUEUE] <= 1'b0;
    else              queue_room[REGISTER_QUEUE] <= register_wr_used < 5'(16 - WRITE_SLACK);
  end

  // core side
  logic [3:0][15:0] handed_count;
  logic [3:0]       handed;
  logic             answer_toggle;
  logic [31:0]      answer_data;

  for (genvar p = 0; p < 4; p++) begin : port_dispatch
    host_port_dispatch dispatch (
      .clk_core, .crossing_rst(queue_rd_in_reset[p]),
      .entry_valid(queue_rd_valid[p]), .entry(port_queue_data[p]), .entry_pop(queue_pop[p]),
      .cmd_valid(cmd_valid[p]), .cmd_ready(cmd_ready[p]), .cmd_kind(cmd_kind[p]),
      .cmd_entry(cmd_entry[p]), .cmd_segment(cmd_segment[p]), .cmd_word(cmd_word[p]),
      .cmd_data(cmd_data[p]), .cmd_be(cmd_be[p]), .cmd_inject(cmd_inject[p]),
      .handed_count(handed_count[p]), .handed(handed[p]));
  end

  host_register_dispatch register_dispatch (
    .clk_core, .core_rst, .crossing_rst(queue_rd_in_reset[REGISTER_QUEUE]),
    .entry_valid(queue_rd_valid[REGISTER_QUEUE]), .entry(register_queue_data),
    .entry_pop(queue_pop[REGISTER_QUEUE]),
    .handed_count, .handed, .port_idle,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid, .reg_rdata,
    .answer_toggle, .answer_data);

  // bus pins
  logic [21:2] a_q;
  logic [31:0] d_q;
  logic [3:0]  be_n_q;
  logic        cs_n_q;
  logic        we_n_q;
  logic        rd_n_q;
  logic [31:0] d_out_next;
  logic        ready_next;
  logic        irq_n_next;

  // The pin flip-flops go into the I/O cells, which cannot feed the fabric.
  // busy_copy keeps an inverted copy of host_ready for the bus logic, so it
  // is not merged into the pin flip-flop. The address bits of a completion
  // entry also go straight to the completion RAM, and a pin whose input
  // reaches the fabric cannot keep its register in the I/O cell, so those
  // nine bits are sampled in the fabric. The deskewed host clock leaves them
  // enough setup and hold (doc/host_timing.rst).
  (* syn_useioff = IO_REGISTERS *) logic [21:16] a_pin_high;
  (* syn_useioff = IO_REGISTERS *) logic [13:9]  a_pin_middle;
  logic [15:14] a_pin_port;
  logic [8:2]   a_pin_entry;
  (* syn_useioff = IO_REGISTERS *) logic [31:0] d_in_pin;
  (* syn_useioff = IO_REGISTERS *) logic [3:0]  be_n_pin;
  (* syn_useioff = IO_REGISTERS *) logic        cs_n_pin;
  (* syn_useioff = IO_REGISTERS *) logic        we_n_pin;
  (* syn_useioff = IO_REGISTERS *) logic        rd_n_pin;
  (* syn_useioff = IO_REGISTERS *) logic [31:0] d_out_pin;
  (* syn_useioff = IO_REGISTERS *) logic        ready_pin;
  (* syn_useioff = IO_REGISTERS *) logic        irq_n_pin;
  logic busy_copy;

  always_ff @(posedge clk_host) begin
    a_pin_high   <= host_a[21:16];
    a_pin_port   <= host_a[15:14];
    a_pin_middle <= host_a[13:9];
    a_pin_entry  <= host_a[8:2];
    d_in_pin  <= host_d_in;
    be_n_pin  <= host_be_n;
    cs_n_pin  <= host_cs_n;
    we_n_pin  <= host_we_n;
    rd_n_pin  <= host_rd_n;
    d_out_pin <= d_out_next;
  end

  always_ff @(posedge clk_host or posedge host_rst) begin
    if (host_rst) begin
      ready_pin <= 1'b0;
      irq_n_pin <= 1'b1;
      busy_copy <= 1'b1;
    end else begin
      ready_pin <= ready_next;
      irq_n_pin <= irq_n_next;
      busy_copy <= !ready_next;
    end
  end

  assign a_q        = {a_pin_high, a_pin_port, a_pin_middle, a_pin_entry};
  assign d_q        = d_in_pin;
  assign be_n_q     = be_n_pin;
  assign cs_n_q     = cs_n_pin;
  assign we_n_q     = we_n_pin;
  assign rd_n_q     = rd_n_pin;
  assign host_d_out = d_out_pin;
  assign host_ready = ready_pin;
  assign host_irq_n = irq_n_pin;

  // host_ready as the host saw it at the edge that sampled a_q
  logic ready_seen;

  always_ff @(posedge clk_host or posedge host_rst) begin
    if (host_rst) ready_seen <= 1'b0;
    else          ready_seen <= !busy_copy;
  end


  // Request decode. Every flag is an AND of an address range and an index
  // match, with no priority between them, because the ranges never overlap.
  logic       request_write;
  logic       request_read;
  logic       request_both;
  logic [1:0] port_select;
  logic [5:0] index;
  logic       in_port_space;
  logic       in_descriptors;
  logic       in_completions;
  logic       in_port_regs;
  logic       in_global;
  logic       write_data;
  logic       write_descriptor;
  logic       write_doorbell;
  logic       write_consumer;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_core_register;
  logic       write_to_fifo;
  target_t    write_target;

  // Index classes as 64-entry tables. The package's range compares would
  // otherwise become carry chains in the middle of the decode.
  logic [63:0] port_core_write_map;
  logic [63:0] port_core_read_map;
  logic [63:0] port_write_map;
  logic [63:0] global_core_map;
  logic [63:0] global_write_map;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      port_core_write_map[i] = port_core_writable(6'(i));
      port_core_read_map[i]  = port_core_readable(6'(i));
      port_write_map[i]      = port_core_writable(6'(i)) || 6'(i) == PORT_DOORBELL
                               || 6'(i) == PORT_COMP_CONSUMER;
      global_core_map[i]     = global_core_register(6'(i));
      global_write_map[i]    = global_core_register(6'(i)) || 6'(i) == GLOBAL_IRQ_STATUS
                               || 6'(i) == GLOBAL_IRQ_ENABLE;
    end
  end

  // A table bit is taken as an AND-OR over the decoded index. Indexed
  // directly, the constant tables became ROMs that synthesis moved in front
  // of the address registers, up to three LUTs deep on the pin path.
  function automatic logic map_bit(logic [63:0] map, logic [5:0] at);
    return |(map & (64'd1 << at));
  endfunction

  assign request_write  = !cs_n_q && !we_n_q && rd_n_q;
  assign request_read   = !cs_n_q && we_n_q && !rd_n_q;
  assign request_both   = !cs_n_q && !we_n_q && !rd_n_q;
  assign port_select    = a_q[15:14];
  assign index          = a_q[7:2];
  assign in_port_space  = a_q[21:16] == PORT_SPACE;
  assign in_descriptors = in_port_space && a_q[13:10] == 4'b0000;
  assign in_completions = in_port_space && a_q[13:9] == 5'b01000;
  assign in_port_regs   = in_port_space && a_q[13:8] == PORT_REGS;
  assign in_global      = a_q[21:8] == GLOBAL_SPACE;

  assign write_data          = !a_q[21];
  assign write_descriptor    = in_descriptors;
  assign write_doorbell      = in_port_regs && index == PORT_DOORBELL;
  assign write_consumer      = in_port_regs && index == PORT_COMP_CONSUMER;
  assign write_irq_status    = in_global && index == GLOBAL_IRQ_STATUS;
  assign write_irq_enable    = in_global && index == GLOBAL_IRQ_ENABLE;
  assign write_core_register = (in_port_regs && map_bit(port_core_write_map, index))
                               || (in_global && map_bit(global_core_map, index));
  assign write_to_fifo       = write_data || write_descriptor || write_doorbell || write_core_register;

  // data 0, descriptor 1, doorbell 2, register 3
  assign write_target = target_t'({!write_data && !write_descriptor, !write_data && !write_doorbell});

  // One select per read source, and a read without a source returns zero.
  // A read of core state waits while the logic behind it is in reset:
  // needs_copies for the completion rings and the host copies of the core's
  // counts, which the cleanup clears, and needs_core for what a core reset
  // holds (core registers and COMP_CONSUMER).
  typedef struct packed {
    logic       port_value;
    logic       id;
    logic       status;
    logic       irq_status;
    logic       irq_enable;
    logic       bus_errors;
    logic       ring;
    logic       answer;
    logic       core;
    logic       needs_copies;
    logic       needs_core;
  } read_select_t;

  read_select_t read_decode;

  logic read_producer;
  logic read_consumer;
  logic read_freed;
  logic read_core;

  assign read_producer = in_port_regs && index == PORT_COMP_PRODUCER;
  assign read_consumer = in_port_regs && index == PORT_COMP_CONSUMER;
  assign read_freed    = in_port_regs && index == PORT_FREED_SLOTS;
  assign read_core     = (in_port_regs && map_bit(port_core_read_map, index))
                         || (in_global && map_bit(global_core_map, index));

  assign read_decode.ring         = in_completions && !ring_bypass;
  assign read_decode.port_value   = read_producer || read_consumer || read_freed;
  assign read_decode.id           = in_global && index == GLOBAL_ID;
  assign read_decode.status       = in_global && index == GLOBAL_STATUS;
  assign read_decode.irq_status   = in_global && index == GLOBAL_IRQ_STATUS;
  assign read_decode.irq_enable   = in_global && index == GLOBAL_IRQ_ENABLE;
  assign read_decode.bus_errors   = in_global && index == GLOBAL_BUS_ERRORS;
  assign read_decode.answer       = read_core || (in_completions && ring_bypass);
  assign read_decode.core         = read_core;
  assign read_decode.needs_copies = in_completions || read_producer || read_freed;
  assign read_decode.needs_core   = read_core || read_consumer;

  // host-side registers
  logic [7:0]      consumer [4];
  logic [3:0]      completion_pending;
  logic [3:0]      state_changed;
  logic            core_reset_seen;
  logic            lock_lost;
  logic            tx_stopped;
  logic [10:0]     irq_status;
  logic [10:0]     irq_enable;
  logic [31:0]     bus_errors;
  logic            core_ready;
  logic            irq_request;

  for (genvar p = 0; p < 4; p++) begin : pending
    assign completion_pending[p] = producer[p] != consumer[p];
  end

  assign irq_status = {tx_stopped, lock_lost, core_reset_seen, state_changed, completion_pending};
  assign irq_n_next = !irq_request;
  assign core_ready = !core_down && !cleanup_host && copies_settled;

  // bus sequencing
  typedef enum logic [2:0] {
    BUS_IDLE, BUS_READ_FIRST, BUS_READ_CORE, BUS_READ_ANSWER, BUS_READ_DONE, BUS_TAIL
  } bus_state_t;


  bus_state_t   bus_state;
  bus_state_t   bus_state_next;
  read_select_t read_select;
  logic         oe_next;
  logic         fifo_open;
  logic         write_room;
  logic         accept_writes;
  logic         write_accepted;
  logic         both_accepted;
  logic         read_start;
  logic         read_waits;
  logic         inject_read;
  logic         fifo_write;
  logic         answer_arrived;

  // Every write waits while the core is in reset and until the cleanup
  // after a reset is over, host-side registers included. A write taken at
  // the edge at which a reset begins is lost with the posted writes.
  assign fifo_open     = !queues_reset && core_ready;
  assign write_room    = fifo_open && &queue_room;
  assign accept_writes = write_room;

  assign write_accepted = bus_state == BUS_IDLE && request_write && ready_seen;
  assign both_accepted  = bus_state == BUS_IDLE && request_both && ready_seen;
  assign read_start     = bus_state == BUS_IDLE && request_read;
  assign read_waits     = (read_select.needs_copies && !core_ready)
                          || (read_select.needs_core && core_down);

  assign fifo_write    = write_accepted && fifo_open;

  always_comb begin
    bus_state_next = bus_state;
    ready_next     = 1'b0;
    oe_next        = host_d_oe;
    inject_read    = 1'b0;

    case (bus_state)
      BUS_IDLE: begin
        ready_next = accept_writes;
        if (read_start) begin
          ready_next     = 1'b0;
          oe_next        = 1'b1;
          bus_state_next = BUS_READ_FIRST;
        end
      end

      // Host-side registers and rings answer now, core registers are asked.
      // A read of state in reset stays here until that state is back.
      BUS_READ_FIRST: begin
        if (!read_waits && !read_select.core) begin
          ready_next     = 1'b1;
          bus_state_next = BUS_READ_DONE;
        end else if (!read_waits && !queues_reset) begin
          inject_read    = 1'b1;
          bus_state_next = BUS_READ_CORE;
        end
      end

      // A core reset loses the request, so it is asked again once the core
      // is back.
      BUS_READ_CORE: begin
        if (answer_arrived)        bus_state_next = BUS_READ_ANSWER;
        else if (queues_reset)     bus_state_next = BUS_READ_FIRST;
      end

      // the answer was taken into answer_value at the last edge
      BUS_READ_ANSWER: begin
        ready_next     = 1'b1;
        bus_state_next = BUS_READ_DONE;
      end

      // The data stays on the pins through the completing edge, and the
      // sample taken at that edge still belongs to the read.
      BUS_READ_DONE: begin
        oe_next        = 1'b0;
        bus_state_next = BUS_TAIL;
      end

      BUS_TAIL: begin
        ready_next     = accept_writes;
        bus_state_next = BUS_IDLE;
      end

      default: bus_state_next = BUS_IDLE;
    endcase
  end

  // The read selects follow the decode in every idle cycle and while a read
  // waits in its first state, so they hold the request's decode from its
  // second edge until the bus is idle again. A ring read is decoded again in
  // every cycle it waits, because each of those edges reads the RAM again.
  always_ff @(posedge clk_host or posedge host_rst) begin
    if (host_rst) begin
      bus_state   <= BUS_IDLE;
      host_d_oe   <= 1'b0;
      read_select <= '0;
    end else begin
      bus_state <= bus_state_next;
      host_d_oe <= oe_next;
      if (bus_state == BUS_IDLE || bus_state == BUS_READ_FIRST) read_select <= read_decode;
    end
  end

  // Read data. The decode of the request was registered as one select per
  // source at the second edge, and the sources, all registers, meet in one
  // AND-OR in front of the pin register at the third. The decode starts with
  // the routing from the address pins, so it gets a cycle of its own. A core
  // answer is held in answer_value. So is the completion word written at the
  // edge that sampled a ring read of the same entry, whose RAM read is not
  // defined. answer_value takes that word whatever the address, because the
  // range decode would deepen the path, and a read of anything but a ring
  // selects it only once the core's answer has replaced it.
  logic [31:0] answer_value;

  always_ff @(posedge clk_host) begin
    if (bus_state == BUS_IDLE || bus_state == BUS_READ_FIRST)
      answer_value <= ring_bypass ? ring_bypass_word : '0;
    else if (bus_state == BUS_READ_CORE && answer_arrived)
      answer_value <= answer_data;
  end

  // The twelve port values are picked in a register of their own, straight
  // from the port and index bits of the sampled address, so that the AND-OR
  // in front of the pins has eight sources. The pick is taken a cycle before
  // the other sources. A COMP_CONSUMER write lands at the edge that samples
  // a read right behind it, so that read still returns the written value.
  logic [15:0] port_value;

  always_ff @(posedge clk_host) begin
    case (a_q[4:2])
      PORT_COMP_PRODUCER[2:0]: port_value <= {8'd0, producer[port_select]};
      PORT_COMP_CONSUMER[2:0]: port_value <= {8'd0, consumer[port_select]};
      default:                 port_value <= freed_host[port_select];
    endcase
  end

  assign d_out_next = ({32{read_select.id}} & CARD_ID)
                    | ({32{read_select.status}} & {29'd0, core_ready, synth_locked_host, core_locked_host})
                    | ({32{read_select.irq_status}} & {21'd0, irq_status})
                    | ({32{read_select.irq_enable}} & {21'd0, irq_enable})
                    | ({32{read_select.bus_errors}} & bus_errors)
                    | ({32{read_select.ring}} & ring_word)
                    | ({32{read_select.answer}} & answer_value)
                    | ({32{read_select.port_value}} & {16'd0, port_value});

  assign ring_entry         = {host_a[15:14], host_a[8:2]};
  assign ring_entry_sampled = {a_pin_port, a_pin_entry};

  // core register answer
  logic answer_toggle_host;
  logic answer_toggle_seen;

  sync_bit answer_sync (.clk(clk_host), .rst(queues_reset), .d(answer_toggle), .q(answer_toggle_host));

  always_ff @(posedge clk_host or posedge queues_reset) begin
    if (queues_reset) answer_toggle_seen <= 1'b0;
    else                  answer_toggle_seen <= answer_toggle_host;
  end

  assign answer_arrived = answer_toggle_host != answer_toggle_seen;

  // Bus error terms. A dropped write's address decode is registered in parts
  // (error_port_index four LUTs deep, the others at most three) that meet in
  // the counter's enable a cycle later, so BUS_ERRORS still moves at the
  // second edge after the request and a read right behind the write sees it.
  logic error_write;
  logic error_both;
  logic error_high;
  logic error_descriptor;
  logic error_port_regs;
  logic error_port_index;
  logic error_global;
  logic error_global_index;
  logic bus_error;

  always_ff @(posedge clk_host or posedge host_rst) begin
    if (host_rst) begin
      error_write <= 1'b0;
      error_both  <= 1'b0;
    end else begin
      error_write <= write_accepted;
      error_both  <= both_accepted;
    end
  end

  always_ff @(posedge clk_host) begin
    error_high         <= a_q[21];
    error_descriptor   <= in_descriptors;
    error_port_regs    <= in_port_regs;
    error_port_index   <= map_bit(port_write_map, index);
    error_global       <= in_global;
    error_global_index <= map_bit(global_write_map, index);
  end

  assign bus_error = error_both
                     || (error_write && error_high && !error_descriptor
                         && !(error_port_regs && error_port_index)
                         && !(error_global && error_global_index));

  // host register writes
  logic [10:4] irq_clear;

  assign irq_clear = (write_accepted && write_irq_status) ? d_q[10:4] : '0;

  always_ff @(posedge clk_host or posedge host_rst) begin
    if (host_rst) begin
      for (int p = 0; p < 4; p++) consumer[p] <= '0;
      irq_enable      <= '0;
      state_changed   <= '0;
      core_reset_seen <= 1'b0;
      lock_lost       <= 1'b0;
      tx_stopped      <= 1'b0;
      bus_errors      <= '0;
      irq_request     <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (core_down)
          consumer[p] <= '0;
        else if (write_accepted && write_consumer && port_select == 2'(p))
          consumer[p] <= d_q[7:0];
      end

      if (write_accepted && write_irq_enable) irq_enable <= d_q[10:0];

      // a new event wins over a clear in the same cycle
      state_changed   <= (state_changed & ~irq_clear[7:4]) | event_host[3:0];
      core_reset_seen <= (core_reset_seen & ~irq_clear[8]) | core_down;
      lock_lost       <= (lock_lost & ~irq_clear[9]) | event_host[4];
      tx_stopped      <= (tx_stopped & ~irq_clear[10]) | event_host[5];

      if (bus_error) bus_errors <= bus_errors + 1'b1;

      // The interrupt pin sits away from the bus logic, so the request is
      // registered here a cycle before the pin register takes it.
      irq_request <= |(irq_status & irq_enable);
    end
  end

  // Stage two, the decoded write or read entry. The request and the decode
  // are registered apart and met here, so the address decode and the strobes
  // do not share a path into s2_valid.
  logic        s2_valid;
  logic        s2_request;
  logic        s2_for_fifo;
  logic        s2_read;
  target_t     s2_target;
  logic        s2_upper;
  logic [21:3] s2_address;
  logic [3:0]  s2_be;
  logic [31:0] s2_data;

  always_ff @(posedge clk_host or posedge queues_reset) begin
    if (queues_reset) s2_request <= 1'b0;
    else                  s2_request <= fifo_write || inject_read;
  end

  assign s2_valid = s2_request && s2_for_fifo;

  always_ff @(posedge clk_host) begin
    s2_for_fifo <= write_to_fifo || inject_read;
    s2_read     <= inject_read;
    s2_target   <= write_target;
    s2_upper    <= a_q[2];
    s2_address  <= a_q[21:3];
    s2_be       <= inject_read ? 4'b0000 : ~be_n_q;
    s2_data     <= d_q;
  end

  // Write packer. A lone half waits up to 16 cycles for its partner, not
  // counting cycles in which the card itself holds the bus off.
  localparam int HOLD_AGE_W = 4;

  logic                  hold_valid;
  logic                  hold_read;
  target_t               hold_target;
  logic                  hold_upper;
  logic [21:3]           hold_address;
  logic [3:0]            hold_be;
  logic [31:0]           hold_data;
  logic [HOLD_AGE_W-1:0] hold_age;
  logic                  s2_pairable;
  logic                  hold_pairable;
  logic                  load_hold;
  logic                  hold_from_s2;
  logic                  same_as_s2;
  logic                  same_as_hold;
  logic                  same_word;
  logic                  pair;
  logic                  hold_to_fifo;
  logic                  s2_to_fifo;


  assign s2_pairable   = !s2_read && (s2_target == TARGET_DATA || s2_target == TARGET_DESCRIPTOR);
  assign hold_pairable = !hold_read && (hold_target == TARGET_DATA || hold_target == TARGET_DESCRIPTOR);
  assign same_word     = hold_from_s2 ? same_as_s2 : same_as_hold;
  assign pair          = s2_valid && hold_valid && s2_pairable && hold_pairable
                         && same_word && s2_upper != hold_upper;
  assign load_hold     = s2_valid && !pair && (hold_valid || s2_pairable);

  // The sampled address is compared one cycle early with both words the
  // hold may contain next, which keeps the compare off the hold's enable.
  always_ff @(posedge clk_host) begin
    same_as_s2   <= a_q[21:3] == s2_address;
    same_as_hold <= a_q[21:3] == hold_address;
    hold_from_s2 <= load_hold;
  end

  assign hold_to_fifo = hold_valid && (s2_valid ? !pair : (!hold_pairable || &hold_age));
  assign s2_to_fifo   = s2_valid && !hold_valid && !s2_pairable;
  assign packed_valid = pair || hold_to_fifo || s2_to_fifo;

  // A lone half carries its word in both halves of the data, and only its
  // own byte enables. Each data half then picks the hold or stage two.
  typedef struct packed {
    logic        read;
    target_t     target;
    logic        upper;
    logic [21:3] address;
    logic [3:0]  be;
    logic [31:0] data;
  } half_t;

  function automatic entry_t pack(input logic paired, input logic from_hold, input half_t hold, input half_t s2);
    entry_t     word;
    logic       lone_upper;
    logic [3:0] lone_be;
    lone_upper         = from_hold ? hold.upper : s2.upper;
    lone_be            = from_hold ? hold.be : s2.be;
    word.read          = from_hold ? hold.read : s2.read;
    if (from_hold || paired) word.target = hold.target;
    else                     word.target = s2.target;
    word.upper         = paired ? 1'b0 : lone_upper;
    word.address       = from_hold || paired ? hold.address : s2.address;
    word.data[31:0]    = (paired ? !hold.upper : from_hold) ? hold.data : s2.data;
    word.data[63:32]   = (paired ? hold.upper : from_hold) ? hold.data : s2.data;
    if (paired)          word.byte_enable = hold.upper ? {hold.be, s2.be} : {s2.be, hold.be};
    else if (lone_upper) word.byte_enable = {lone_be, 4'b0000};
    else                 word.byte_enable = {4'b0000, lone_be};
    return word;
  endfunction

  half_t hold_word;
  half_t s2_word;

  assign hold_word = '{hold_read, hold_target, hold_upper, hold_address, hold_be, hold_data};
  assign s2_word   = '{s2_read, s2_target, s2_upper, s2_address, s2_be, s2_data};
  assign packed_entry = pack(pair, hold_to_fifo, hold_word, s2_word);

  // The push stage registers the packer's two choices and both candidate
  // words rather than the packed entry, so the pairing logic ends at a few
  // flip-flops and the entry's multiplexer sits behind them, in front of the
  // queues' write stages. The queue select, the full-word flag and the
  // CONTROL decode are taken from the packed entry one cycle early.
  logic [2:0] queue_select;
  logic       push_pair;
  logic       push_from_hold;
  half_t      push_hold;
  half_t      push_s2;

  always_comb begin
    if (packed_entry.target == TARGET_REGISTER)  queue_select = 3'(REGISTER_QUEUE);
    else if (packed_entry.target == TARGET_DATA) queue_select = {1'b0, packed_entry.address[20:19]};
    else                                         queue_select = {1'b0, packed_entry.address[15:14]};
  end

  always_ff @(posedge clk_host or posedge queues_reset) begin
    if (queues_reset) push <= '0;
    else              push <= packed_valid ? 5'(1) << queue_select : '0;
  end

  always_ff @(posedge clk_host) begin
    push_pair      <= pair;
    push_from_hold <= hold_to_fifo;
    push_hold      <= hold_word;
    push_s2        <= s2_word;
    push_full_word <= packed_entry.target == TARGET_DATA && packed_entry.byte_enable == 8'hFF;
    push_control   <= !packed_entry.read && packed_entry.address[21:16] == PORT_SPACE
                      && packed_entry.address[13:8] == PORT_REGS
                      && {packed_entry.address[7:3], packed_entry.upper} == PORT_CONTROL;
  end

  assign push_entry = pack(push_pair, push_from_hold, push_hold, push_s2);

  always_ff @(posedge clk_host or posedge queues_reset) begin
    if (queues_reset) begin
      hold_valid <= 1'b0;
      hold_age   <= '0;
    end else if (load_hold) begin
      hold_valid <= 1'b1;
      hold_age   <= '0;
    end else if (pair || hold_to_fifo) begin
      hold_valid <= 1'b0;
    end else if (hold_valid && write_room) begin
      hold_age <= hold_age + 1'b1;
    end
  end

  always_ff @(posedge clk_host) begin
    if (load_hold) begin
      hold_read    <= s2_read;
      hold_target  <= s2_target;
      hold_upper   <= s2_upper;
      hold_address <= s2_address;
      hold_be      <= s2_be;
      hold_data    <= s2_data;
    end
  end
endmodule
