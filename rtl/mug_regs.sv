module mug_regs #(
  parameter int LANES = 4
) (
  input  logic        fab_clk,
  input  logic        fab_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic [17:0] status_stations,
  input  logic [31:0] status_errors,
  input  logic [31:0] status_groups,
  output logic        clear_header_errors,
  output logic        clear_rejected
);

  localparam logic [31:0] IDENTITY = 32'h4D55_4701;
  localparam logic [31:0] CAPABILITY = {16'd0, 8'd64, 4'd8, 4'(LANES)};

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CAP = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_STATIONS = 10'h004;
  localparam logic [9:0] WORD_ERRORS = 10'h005;
  localparam logic [9:0] WORD_GROUPS = 10'h006;
  localparam logic [9:0] WORD_ACTION = 10'h008;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // core reset values: stations empty, queue empty, units idle, counters zero
  localparam logic [81:0] STATUS_RESET = {32'd0, 32'd0, 18'h3_0000};

  typedef enum logic [1:0] {
    WRITE_COLLECT,
    WRITE_WAIT_IDLE,
    WRITE_PENDING,
    WRITE_RESPOND
  } write_state_t;

  // core side of the status crossing
  logic [2:0]  refresh_count;
  logic        core_running;
  logic        status_toggle;
  logic [81:0] status_hold;

  // core side of the action crossing
  logic       fab_running_core;
  logic       action_request_core;
  logic       arm_open;
  logic       action_armed;
  logic       action_ack;

  // fab side
  logic         fab_running;
  logic         core_running_fab;
  logic         core_in_reset;
  logic         toggle_fab;
  logic         toggle_seen;
  logic         status_capture;
  logic         status_valid;
  logic [81:0]  status_shadow;
  logic [81:0]  status_visible;
  logic         action_ack_fab;
  logic         action_request;
  logic [1:0]   action_bits;
  logic         action_pending;

  write_state_t write_state;
  logic         aw_ready;
  logic         w_ready;
  logic         aw_taken;
  logic         w_taken;
  logic [9:0]   write_word;
  logic [1:0]   write_bits;
  logic         b_valid;

  logic         ar_ready;
  logic         ar_taken;
  logic [9:0]   read_word;
  logic         r_valid;
  logic         read_answer;
  logic [31:0]  read_data;
  logic [1:0]   read_resp;
  logic         status_word;

  // status refresh every 8 core cycles, changed or not
  // status_hold has no reset, because a reset that flips the toggle must not also change the data that the fab side
  // is about to capture. The first refresh after the reset loads the core's reset values.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      refresh_count <= '0;
      core_running <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      refresh_count <= refresh_count + 3'd1;
      if (refresh_count == 3'd7) begin
        status_hold <= {status_groups, status_errors, status_stations};
        status_toggle <= ~status_toggle;
        core_running <= 1'b1;
      end
    end
  end

  // action requests
  mug_sync #(.WIDTH(2)) u_core_sync (
    .clk      (core_clk),
    .data_in  ({fab_running, action_request}),
    .data_out ({fab_running_core, action_request_core})
  );

  // action_bits are held stable while the core can see the request, so they are sampled without a synchronizer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      arm_open <= 1'b0;
      action_armed <= 1'b0;
      action_ack <= 1'b0;
      clear_header_errors <= 1'b0;
      clear_rejected <= 1'b0;
    end else begin
      clear_header_errors <= 1'b0;
      clear_rejected <= 1'b0;

      // Arming waits until 2 cycles after the first refresh. By then the fab side has seen this reset and dropped any
      // request that it raised before, and it cannot yet have raised one after seeing the core running again, so the
      // low request that arms the port is never an old request still on its way.
      if (core_running && refresh_count == 3'd1) begin
        arm_open <= 1'b1;
      end

      // after either reset a request counts only once it has been seen low
      if (!fab_running_core) begin
        action_armed <= 1'b0;
      end else if (arm_open && !action_request_core) begin
        action_armed <= 1'b1;
      end

      if (!action_request_core) begin
        action_ack <= 1'b0;
      end else if (action_armed && fab_running_core && !action_ack) begin
        action_ack <= 1'b1;
        clear_header_errors <= action_bits[0];
        clear_rejected <= action_bits[1];
      end
    end
  end

  // fab side synchronizers
  mug_sync #(.WIDTH(3)) u_fab_sync (
    .clk      (fab_clk),
    .data_in  ({core_running, status_toggle, action_ack}),
    .data_out ({core_running_fab, toggle_fab, action_ack_fab})
  );

  assign core_in_reset = ~core_running_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      fab_running <= 1'b0;
    end else begin
      fab_running <= 1'b1;
    end
  end

  // the edge register is not reset, so that a fab reset alone cannot fake a capture
  always_ff @(posedge fab_clk) begin
    toggle_seen <= toggle_fab;
  end

  assign status_capture = (toggle_fab != toggle_seen) & fab_reset_n;

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      status_valid <= 1'b0;
      status_shadow <= STATUS_RESET;
    end else if (core_in_reset) begin
      status_shadow <= STATUS_RESET;
    end else if (status_capture) begin
      status_valid <= 1'b1;
      status_shadow <= status_hold;
    end
  end

  assign status_visible = core_in_reset ? STATUS_RESET : status_shadow;
  assign action_pending = action_request | action_ack_fab;

  // write channel
  assign s_axil_awready = aw_ready & fab_reset_n;
  assign s_axil_wready = w_ready & fab_reset_n;
  assign s_axil_bvalid = b_valid & fab_reset_n;

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      write_state <= WRITE_COLLECT;
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      write_word <= '0;
      write_bits <= '0;
      b_valid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      action_request <= 1'b0;
      // action_bits keep their value, since the core may still sample them behind a request that the reset drops
    end else begin
      if (s_axil_awvalid && aw_ready) begin
        aw_ready <= 1'b0;
        aw_taken <= 1'b1;
        write_word <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid && w_ready) begin
        w_ready <= 1'b0;
        w_taken <= 1'b1;
        write_bits <= s_axil_wdata[1:0] & {2{s_axil_wstrb[0]}};
      end

      case (write_state)
        WRITE_COLLECT: begin
          if (aw_taken && w_taken) begin
            if (write_word != WORD_ACTION || core_in_reset) begin
              b_valid <= 1'b1;
              s_axil_bresp <= RESP_SLVERR;
              write_state <= WRITE_RESPOND;
            end else begin
              write_state <= WRITE_WAIT_IDLE;
            end
          end
        end

        // the previous handshake must close before a new request
        WRITE_WAIT_IDLE: begin
          if (core_in_reset) begin
            b_valid <= 1'b1;
            s_axil_bresp <= RESP_SLVERR;
            write_state <= WRITE_RESPOND;
          end else if (!action_ack_fab) begin
            action_request <= 1'b1;
            action_bits <= write_bits;
            write_state <= WRITE_PENDING;
          end
        end

        WRITE_PENDING: begin
          if (core_in_reset) begin
            action_request <= 1'b0;
            b_valid <= 1'b1;
            s_axil_bresp <= RESP_SLVERR;
            write_state <= WRITE_RESPOND;
          end else if (action_ack_fab) begin
            action_request <= 1'b0;
            b_valid <= 1'b1;
            s_axil_bresp <= RESP_OKAY;
            write_state <= WRITE_RESPOND;
          end
        end

        WRITE_RESPOND: begin
          if (s_axil_bready) begin
            b_valid <= 1'b0;
            aw_taken <= 1'b0;
            w_taken <= 1'b0;
            aw_ready <= 1'b1;
            w_ready <= 1'b1;
            write_state <= WRITE_COLLECT;
          end
        end

        default: begin
          write_state <= WRITE_COLLECT;
        end
      endcase
    end
  end

  // read channel
  assign s_axil_arready = ar_ready & fab_reset_n;
  assign s_axil_rvalid = r_valid & fab_reset_n;

  assign status_word = (read_word == WORD_STATIONS)
                     || (read_word == WORD_ERRORS)
                     || (read_word == WORD_GROUPS);

  // status words wait for the first capture after a fab reset
  assign read_answer = ar_taken && !r_valid && (!status_word || status_valid || core_in_reset);

  always_comb begin
    read_resp = RESP_OKAY;
    case (read_word)
      WORD_ID: begin
        read_data = IDENTITY;
      end
      WORD_CAP: begin
        read_data = CAPABILITY;
      end
      WORD_STATUS: begin
        read_data = {29'd0, status_valid, action_pending, core_in_reset};
      end
      WORD_STATIONS: begin
        read_data = {14'd0, status_visible[17:0]};
      end
      WORD_ERRORS: begin
        read_data = status_visible[49:18];
      end
      WORD_GROUPS: begin
        read_data = status_visible[81:50];
      end
      WORD_ACTION: begin
        read_data = '0;
      end
      default: begin
        read_data = '0;
        read_resp = RESP_SLVERR;
      end
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      ar_ready <= 1'b1;
      ar_taken <= 1'b0;
      read_word <= '0;
      r_valid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      if (s_axil_arvalid && ar_ready) begin
        ar_ready <= 1'b0;
        ar_taken <= 1'b1;
        read_word <= s_axil_araddr[11:2];
      end
      if (read_answer) begin
        ar_taken <= 1'b0;
        r_valid <= 1'b1;
        s_axil_rdata <= read_data;
        s_axil_rresp <= read_resp;
      end
      if (r_valid && s_axil_rready) begin
        r_valid <= 1'b0;
        ar_ready <= 1'b1;
      end
    end
  end

  // crossing holds
  // Each qualified crossing samples its data without a synchronizer, so the data must not change while the other
  // side can still take it: the status words until the toggle is through the fab side, and the action bits while
  // the request or any copy of it in the core's synchronizer is high.
  // The fab side captures only on an edge at which its synchronized reset is already high, so no capture comes
  // before the first fab edge after the release, a fab cycle after it. A refresh while the fab domain was in reset
  // one core cycle before therefore comes before any capture that could take the old words, and the toggle
  // synchronizer, which may then have no clock, is not asked to have moved.
  always @(posedge core_clk) begin
    assert (status_hold == $past(status_hold)
            || !$past(fab_reset_n)
            || ($past(u_fab_sync.first_stage[1]) == $past(status_toggle)
                && $past(toggle_fab) == $past(status_toggle)
                && $past(toggle_seen) == $past(status_toggle)))
      else $error("mug_regs: status_hold changed before the fab side took it");
  end

  always @(posedge fab_clk) begin
    assert (action_bits == $past(action_bits)
            || !($past(action_request) || $past(u_core_sync.first_stage[0]) || $past(action_request_core)))
      else $error("mug_regs: action_bits changed while the core could see the request");
  end

endmodule
