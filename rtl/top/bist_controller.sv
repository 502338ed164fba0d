// Memory BIST controller

module bist_controller (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            register_start,
  input  logic            tap_request,
  output logic            tap_ack,

  input  logic            datapath_quiet,
  output logic            input_hold,

  output logic            mbist_run,
  output logic            mbist_start,
  input  logic [1:0]      local_done,
  input  logic [1:0]      local_fail,
  input  logic [3:0]      engine_done,
  input  logic [3:0][1:0] engine_fail,

  output logic            busy,
  output logic            done,
  output logic            fail,
  output logic [9:0]      result,
  output logic [9:0]      last_result
);

  // Cycles given to the collars to take over or hand back their memories,
  // and to the start pulse to reach the engines and clear their done.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    CLOSING,
    TAKING,
    MARCHING,
    RELEASING
  } bist_state_t;

  bist_state_t state;
  logic [3:0]  wait_count;
  logic        register_start_q;
  logic        request_sync;
  logic        request_armed;
  logic        tap_start;
  logic        start;
  logic        all_done;
  logic [9:0]  fail_bits;
  logic [9:0]  fail_held;

  // The request synchronizer is left out of the core reset, so that it
  // never shows a false low on the way out of reset.
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_request),
    .q     (request_sync)
  );

  // Start only on a rising edge seen after the request was seen low,
  // so neither reset alone can start a march.
  assign tap_start = request_sync && request_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
      tap_ack       <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_armed <= 1'b1;
        tap_ack       <= 1'b0;
      end else if (tap_start) begin
        request_armed <= 1'b0;
        tap_ack       <= 1'b1;
      end
    end
  end

  // The register start lasts one AXI4-Lite cycle, two clk cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_start_q <= 1'b0;
    end else begin
      register_start_q <= register_start;
    end
  end

  assign start     = (register_start && !register_start_q) || tap_start;
  assign all_done  = local_done == 2'b11 && engine_done == 4'b1111;
  assign fail_bits = {engine_fail, local_fail};

  // run the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= '0;
      input_hold  <= 1'b0;
      mbist_run   <= 1'b0;
      mbist_start <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      result      <= '0;
    end else begin
      mbist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= CLOSING;
            input_hold <= 1'b1;
            busy       <= 1'b1;
            done       <= 1'b0;
            fail       <= 1'b0;
            result     <= '0;
          end
        end
        CLOSING: begin
          if (datapath_quiet) begin
            state      <= TAKING;
            mbist_run  <= 1'b1;
            wait_count <= '0;
          end
        end
        TAKING: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == SETTLE_CYCLES) begin
            state       <= MARCHING;
            mbist_start <= 1'b1;
            wait_count  <= '0;
          end
        end
        MARCHING: begin
          if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else if (all_done) begin
            state      <= RELEASING;
            mbist_run  <= 1'b0;
            wait_count <= '0;
          end
        end
        RELEASING: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == SETTLE_CYCLES) begin
            state      <= IDLE;
            input_hold <= 1'b0;
            busy       <= 1'b0;
            done       <= 1'b1;
            fail       <= fail_held != 10'd0;
            result     <= fail_held;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // The TAP copies these bits some tck cycles after done rises. They are
  // left out of the core reset and are not cleared by a start, so they change
  // only at the end of a march, nine cycles before done rises.
  always_ff @(posedge clk) begin
    if (state == MARCHING && wait_count == SETTLE_CYCLES && all_done) begin
      fail_held <= fail_bits;
    end
  end

  assign last_result = fail_held;

endmodule
