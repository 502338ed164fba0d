// AXI4-Lite register file

module register_file (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [7:0]       s_axil_awaddr,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  output logic [1:0]       s_axil_bresp,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  input  logic [7:0]       s_axil_araddr,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,

  input  logic             input_open,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic             idle,
  input  logic [15:0]      dropped_count,
  input  logic [31:0]      accepted_count,
  input  logic [9:0]       bist_result,

  output logic             enable,
  output logic             bist_start,
  output logic [3:0]       lms_step,
  output logic [3:0]       llr_scale,
  output logic [39:0][2:0] tsc_table
);

  localparam logic [3:0] LMS_STEP_RESET = 4'd3;
  localparam logic [3:0] LLR_SCALE_RESET = 4'd5;
  localparam logic [31:0] ID_VALUE = 32'h4D455131;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] SETTINGS = 6'h03;
  localparam logic [5:0] DROPPED = 6'h04;
  localparam logic [5:0] ACCEPTED = 6'h05;
  localparam logic [5:0] BIST_RESULT = 6'h06;
  localparam logic [5:0] TSC0 = 6'h08;
  localparam logic [5:0] TSC4 = 6'h0C;

  logic        write_ready;
  logic        write_take;
  logic        write_apply;
  logic [5:0]  pending_word;
  logic [31:0] pending_data;
  logic [3:0]  pending_strobe;
  logic [31:0] write_mask;
  logic        read_take;
  logic        rvalid_next;
  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [2:0]  tsc_group;

  // map an address
  function automatic logic mapped(input logic [5:0] word);
    mapped = word <= BIST_RESULT || (word >= TSC0 && word <= TSC4);
  endfunction

  // take a write when address and data are both offered
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign write_take     = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_apply    = s_axil_bvalid && s_axil_bready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
    end else begin
      write_ready <= !write_ready && !s_axil_bvalid && s_axil_awvalid && s_axil_wvalid;
      if (write_take) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= mapped(s_axil_awaddr[7:2]) ? OKAY : SLVERR;
      end else if (write_apply) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      pending_word   <= s_axil_awaddr[7:2];
      pending_data   <= s_axil_wdata;
      pending_strobe <= s_axil_wstrb;
    end
  end

  // A write takes effect when its response is taken, so that a TSC
  // entry changes exactly when the write completes.
  assign write_mask = {{8{pending_strobe[3]}}, {8{pending_strobe[2]}}, {8{pending_strobe[1]}}, {8{pending_strobe[0]}}};
  assign tsc_group  = 3'(pending_word - TSC0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      bist_start <= 1'b0;
      lms_step   <= LMS_STEP_RESET;
      llr_scale  <= LLR_SCALE_RESET;
      tsc_table  <= '0;
    end else begin
      bist_start <= 1'b0;
      if (write_apply) begin
        case (pending_word)
          CONTROL: begin
            if (write_mask[0]) begin
              enable     <= pending_data[0];
              bist_start <= pending_data[1];
            end
          end
          SETTINGS: begin
            if (write_mask[0]) begin
              lms_step <= pending_data[3:0];
            end
            if (write_mask[8]) begin
              llr_scale <= pending_data[11:8];
            end
          end
          default: begin
            if (pending_word >= TSC0 && pending_word <= TSC4) begin
              for (int i = 0; i < 8; i++) begin
                if (write_mask[4 * i]) begin
                  tsc_table[8 * tsc_group + i] <= pending_data[4 * i +: 3];
                end
              end
            end
          end
        endcase
      end
    end
  end

  // answer a read in the next cycle
  assign read_word   = s_axil_araddr[7:2];
  assign read_take   = s_axil_arvalid && s_axil_arready;
  assign rvalid_next = read_take || (s_axil_rvalid && !s_axil_rready);
  assign read_mapped = mapped(read_word);

  always_comb begin
    read_value = '0;
    case (read_word)
      ID:          read_value = ID_VALUE;
      CONTROL:     read_value[0] = enable;
      STATUS:      read_value[4:0] = {idle, bist_fail, bist_done, bist_busy, input_open};
      SETTINGS:    read_value[11:0] = {llr_scale, 4'd0, lms_step};
      DROPPED:     read_value[15:0] = dropped_count;
      ACCEPTED:    read_value = accepted_count;
      BIST_RESULT: read_value[9:0] = bist_result;
      default: begin
        for (int group = 0; group < 5; group++) begin
          if (read_word == TSC0 + 6'(group)) begin
            for (int i = 0; i < 8; i++) begin
              read_value[4 * i +: 3] = tsc_table[8 * group + i];
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= OKAY;
    end else begin
      s_axil_arready <= !rvalid_next;
      s_axil_rvalid  <= rvalid_next;
      if (read_take) begin
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
