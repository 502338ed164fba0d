// Channel fit and sample offsets

module dfse_fit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,
  input  logic            start,
  input  logic            half,
  input  logic [2:0]      tsc,
  output logic            read_enable,
  output logic [8:0]      read_address,
  input  logic [31:0]     read_data,
  output logic            fitting,
  output logic            tap_write,
  output logic [1:0][15:0] tap,
  output logic [1:0]      tap_round,
  output logic            done,
  output logic [2:0]      forward_offset,
  output logic [2:0]      backward_offset
);

  localparam int FIRST_SAMPLE = 66;
  localparam int SAMPLES = 21;
  localparam int LAST_READ = 4 * (SAMPLES - 1);
  localparam int FIRST_PRODUCT = 3;
  localparam int LAST_PRODUCT = LAST_READ + FIRST_PRODUCT + 3;
  localparam int WRITE_CYCLE = LAST_PRODUCT + 3;
  localparam int STORE_CYCLE = WRITE_CYCLE + 6;
  localparam int FRAME = STORE_CYCLE + 1;
  localparam int TAPS = 6;

  typedef enum logic [1:0] {
    IDLE,
    CORRELATE,
    SEARCH
  } phase_t;

  phase_t     phase;
  logic [6:0] cycle;
  logic [2:0] frame;
  logic [2:0] search_index;

  // Step through one frame per tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      cycle <= '0;
      frame <= '0;
      search_index <= '0;
      done <= 1'b0;
    end else begin
      done <= phase == SEARCH && search_index == 3'(TAPS - 1);
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CORRELATE;
            cycle <= '0;
            frame <= '0;
          end
        end
        CORRELATE: begin
          if (cycle == 7'(FRAME - 1)) begin
            cycle <= '0;
            frame <= frame + 3'd1;
            if (frame == 3'(TAPS - 1)) begin
              phase <= SEARCH;
              search_index <= '0;
            end
          end else begin
            cycle <= cycle + 7'd1;
          end
        end
        default: begin
          search_index <= search_index + 3'd1;
          if (search_index == 3'(TAPS - 1))
            phase <= IDLE;
        end
      endcase
    end
  end

  assign fitting = phase != IDLE;

  // Read one beat of both antennas every fourth cycle. The request is
  // registered at the core's port, so the data arrives three cycles later.
  logic correlating;

  assign correlating = phase == CORRELATE;
  assign read_enable = correlating && cycle[1:0] == 2'd0 && cycle <= 7'(LAST_READ);
  assign read_address = {half, 8'(FIRST_SAMPLE) + 8'(cycle >> 2)};

  // Multiply the fit constant by one sample component a cycle
  logic              energy_cycle;
  logic [4:0]        product_index;
  logic [1:0]        component;
  logic [9:0]        coefficient;
  logic [7:0]        sample;
  logic signed [9:0] left;
  logic signed [8:0] right;
  logic signed [9:0] left_operand;
  logic signed [8:0] right_operand;
  logic signed [18:0] product;

  assign energy_cycle = correlating && cycle >= 7'(WRITE_CYCLE) && cycle < 7'(WRITE_CYCLE + 4);
  assign product_index = 5'((cycle - 7'(FIRST_PRODUCT)) >> 2);
  assign component = 2'(cycle - 7'(FIRST_PRODUCT));

  fit_rom u_rom (
    .tsc         (tsc),
    .tap         (frame),
    .index       (product_index),
    .coefficient (coefficient)
  );

  assign sample = read_data[8*component +: 8];

  // Accumulate the four components in turn through a ring of registers
  logic                   accumulator_clock;
  logic                   clear;
  logic                   accumulate;
  logic [3:0][20:0]       accumulator;
  logic signed [14:0]     fitted;
  logic signed [8:0]      rounded;

  // Round the head of the ring to a tap, then to its integer part
  assign fitted = 15'(($signed(accumulator[0]) + 21'sd32) >>> 6);
  assign rounded = 9'((fitted + 15'sd32) >>> 6);

  // Fitted taps stay within 129 after rounding, so 9 bits carry them
  always_comb begin
    if (energy_cycle) begin
      left = 10'(rounded);
      right = rounded;
    end else begin
      left = coefficient;
      right = 9'($signed(sample));
    end
  end

  // Register the operands, then the product
  always_ff @(posedge clk) begin
    left_operand <= left;
    right_operand <= right;
    product <= left_operand * right_operand;
  end

  assign clear = correlating && cycle == 7'(FIRST_PRODUCT + 1);
  assign accumulate = correlating && cycle > 7'(FIRST_PRODUCT + 1) && cycle <= 7'(LAST_PRODUCT + 2);

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (clear || accumulate || energy_cycle),
    .test_enable (scan_enable),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (clear)
      accumulator <= '0;
    else if (accumulate)
      accumulator <= {accumulator[0] + 21'(product), accumulator[3:1]};
    else
      accumulator <= {accumulator[0], accumulator[3:1]};
  end

  // Store both antennas' taps in both banks with six fraction bits
  assign tap_write = correlating && (cycle == 7'(WRITE_CYCLE) || cycle == 7'(WRITE_CYCLE + 2));
  assign tap[0] = 16'($signed(accumulator[0]) >>> 6);
  assign tap[1] = 16'($signed(accumulator[1]) >>> 6);
  assign tap_round = {accumulator[1][5], accumulator[0][5]};

  // Sum the energy of each tap
  logic [16:0]      energy;
  logic [16:0]      largest;
  logic             store_energy;
  logic             energy_clock;
  logic [5:0][16:0] energies;

  assign store_energy = correlating && cycle == 7'(STORE_CYCLE);

  always_ff @(posedge clk) begin
    if (correlating && cycle == 7'(WRITE_CYCLE + 2))
      energy <= 17'(product);
    else if (correlating && cycle > 7'(WRITE_CYCLE + 2) && cycle < 7'(STORE_CYCLE))
      energy <= energy + 17'(product);
  end

  always_ff @(posedge clk) begin
    if (store_energy)
      largest <= (frame == 3'd0 || energy > largest) ? energy : largest;
  end

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (store_energy || phase == SEARCH),
    .test_enable (scan_enable),
    .gated_clk   (energy_clock)
  );

  // Shift energies in, then rotate them past the significance test
  always_ff @(posedge energy_clock) energies <= {(phase == SEARCH) ? energies[0] : energy, energies[5:1]};

  // A tap within 6 dB of the strongest is significant
  logic significant;
  logic found;

  assign significant = {energies[0], 2'b00} >= {2'b00, largest};

  always_ff @(posedge clk) begin
    if (phase == CORRELATE) begin
      found <= 1'b0;
    end else if (phase == SEARCH && significant) begin
      found <= 1'b1;
      backward_offset <= search_index;
      if (!found)
        forward_offset <= search_index;
    end
  end

endmodule
