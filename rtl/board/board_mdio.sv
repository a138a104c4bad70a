// Clause 22 MDIO master. A request is taken in clk_core and handed to the
// 25 MHz engine with a four-phase handshake; the fields stay still in their
// core registers until the engine acknowledges. MDC is a register output at
// clk_osc / 10 (2.5 MHz) that runs only during a frame. A frame always runs
// to its end, because a PHY left mid-frame would take the next preamble as
// data, so the core stays busy until the engine is idle again.
module board_mdio (
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        req,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic [15:0] rdata,

  input  logic        clk_osc,
  input  logic        osc_rst,
  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i
);
  // core side
  logic        request_core;
  logic        ack_core;
  logic        read_held;
  logic [4:0]  phy_held;
  logic [4:0]  register_held;
  logic [15:0] wdata_held;
  logic [15:0] rdata_osc;
  logic        ack_osc;
  logic        engaged_osc;
  logic        engaged_core;

  sync_bit ack_sync (.clk(clk_core), .rst(core_rst), .d(ack_osc), .q(ack_core));

  // Busy from reset until the engine's real state has crossed, so a frame
  // left running by a core reset is never taken for a new one.
  sync_bit #(.RESET_VALUE(1'b1)) engaged_sync (
    .clk(clk_core), .rst(core_rst), .d(engaged_osc), .q(engaged_core)
  );

  always_ff @(posedge clk_core or posedge core_rst) begin
    if (core_rst) begin
      request_core <= 1'b0;
      rdata        <= '0;
    end else if (!busy && req) begin
      request_core <= 1'b1;
    end else if (request_core && ack_core) begin
      request_core <= 1'b0;
      if (read_held) rdata <= rdata_osc;
    end
  end

  // The fields have no reset. A core reset can clear the request after the
  // engine's synchronizer has caught it, and the engine then still runs
  // that frame, so the fields must stay the ones the host asked for.
  always_ff @(posedge clk_core) begin
    if (!busy && req) begin
      read_held     <= read;
      phy_held      <= phy_address;
      register_held <= register_address;
      wdata_held    <= wdata;
    end
  end

  assign busy = request_core || ack_core || engaged_core;

  // engine in clk_osc
  localparam int BIT_CYCLES = 10;
  localparam int FRAME_BITS = 64;
  localparam int DRIVEN_READ_BITS = 46;   // preamble to register address

  typedef enum logic [1:0] {
    MDIO_IDLE,
    MDIO_FRAME,
    MDIO_ACK
  } mdio_state_t;

  mdio_state_t            state;
  logic                   request_osc;
  logic                   mdio_in;
  logic                   frame_read;
  logic [FRAME_BITS-1:0]  frame;
  logic [5:0]             bit_count;
  logic [3:0]             phase;
  logic [15:0]            shift_in;

  sync_bit request_sync (.clk(clk_osc), .rst(osc_rst), .d(request_core), .q(request_osc));
  sync_bit input_sync (.clk(clk_osc), .rst(osc_rst), .d(mdio_i), .q(mdio_in));

  always_ff @(posedge clk_osc or posedge osc_rst) begin
    if (osc_rst) begin
      state      <= MDIO_IDLE;
      ack_osc    <= 1'b0;
      frame_read <= 1'b0;
      frame      <= '0;
      bit_count  <= '0;
      phase      <= '0;
      shift_in   <= '0;
      rdata_osc  <= '0;
      mdc        <= 1'b0;
      mdio_o     <= 1'b1;
      mdio_oe    <= 1'b0;
    end else begin
      case (state)
        MDIO_IDLE: begin
          mdc     <= 1'b0;
          mdio_oe <= 1'b0;
          if (request_osc) begin
            state      <= MDIO_FRAME;
            frame_read <= read_held;
            frame      <= {32'hFFFF_FFFF, 2'b01, read_held ? 2'b10 : 2'b01, phy_held,
                           register_held, 2'b10, read_held ? 16'h0000 : wdata_held};
            bit_count  <= '0;
            phase      <= '0;
          end
        end

        // bit timing: drive on the falling MDC edge (phase 0), rise at
        // phase 5, and take read data that the synchronizer sampled one
        // clk_osc cycle before the rising edge
        MDIO_FRAME: begin
          phase <= (phase == 4'(BIT_CYCLES - 1)) ? '0 : phase + 1'b1;
          case (phase)
            4'd0: begin
              mdc     <= 1'b0;
              mdio_o  <= frame[FRAME_BITS-1];
              mdio_oe <= !frame_read || bit_count < 6'(DRIVEN_READ_BITS);
            end
            4'd5: mdc <= 1'b1;
            4'd6: shift_in <= {shift_in[14:0], mdio_in};
            4'(BIT_CYCLES - 1): begin
              frame     <= {frame[FRAME_BITS-2:0], 1'b0};
              bit_count <= bit_count + 1'b1;
              if (bit_count == 6'(FRAME_BITS - 1)) begin
                state     <= MDIO_ACK;
                rdata_osc <= shift_in;
              end
            end
            default: ;
          endcase
        end

        // at least one idle bit time, so a PHY still driving the last read
        // bit (up to 300 ns after MDC) has let go before the next frame
        MDIO_ACK: begin
          mdc     <= 1'b0;
          mdio_oe <= 1'b0;
          ack_osc <= request_osc;
          if (phase != 4'(BIT_CYCLES - 1)) phase <= phase + 1'b1;
          else if (!request_osc)          state <= MDIO_IDLE;
        end

        default: state <= MDIO_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_osc or posedge osc_rst) begin
    if (osc_rst) engaged_osc <= 1'b0;
    else         engaged_osc <= state != MDIO_IDLE;
  end
endmodule
