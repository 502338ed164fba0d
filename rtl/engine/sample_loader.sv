// Sample loader

module sample_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_abort,
  input  logic [11:0] beat_tag,
  input  logic        free_half,
  output logic        busy,
  output logic        load_begin,
  output logic        loaded,
  output logic        aborted,
  output logic        load_half,
  output logic [11:0] load_tag,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  logic              active;
  logic              half;
  logic [8:0]        beat_count;
  logic              beat_half;
  logic signed [8:0] cos_value;
  logic signed [8:0] sin_value;

  logic              rotate_write;
  logic              rotate_last;
  logic              rotate_abort;
  logic              rotate_half;
  logic [7:0]        rotate_address;
  logic [31:0]       rotate_sample;
  logic [3:0]        rotate_cos_select;
  logic [3:0]        rotate_sin_select;
  logic              rotate_cos_negative;
  logic              rotate_sin_negative;

  logic              product_write;
  logic              product_last;
  logic              product_abort;
  logic              product_half;
  logic [7:0]        product_address;
  logic              product_cos_negative;
  logic              product_sin_negative;
  logic signed [15:0] re_cos [2];
  logic signed [15:0] im_sin [2];
  logic signed [15:0] re_sin [2];
  logic signed [15:0] im_cos [2];

  logic [31:0]       rotated;

  // The table holds only the magnitudes 0, 49, 91, 118 and 128, so each
  // product is a selected shift-and-add multiple instead of a multiplier.
  function automatic logic [3:0] magnitude_select(input logic signed [8:0] value);
    logic [8:0] magnitude;
    magnitude = value < 0 ? -value : value;
    return {magnitude == 9'd128, magnitude == 9'd118, magnitude == 9'd91, magnitude == 9'd49};
  endfunction

  function automatic logic signed [15:0] scale(input logic [7:0] sample, input logic [3:0] select);
    logic signed [15:0] value;
    value = 16'(signed'(sample));
    case (select)
      4'b1000: return value <<< 7;
      4'b0100: return (value <<< 7) - (value <<< 3) - (value <<< 1);
      4'b0010: return (value <<< 7) - (value <<< 5) - (value <<< 2) - value;
      4'b0001: return (value <<< 5) + (value <<< 4) + value;
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [16:0] signed_term(input logic signed [15:0] value, input logic negative);
    return negative ? -17'(value) : 17'(value);
  endfunction

  // Round, scale and clamp one component
  function automatic logic [7:0] saturate_sample(input logic signed [16:0] sum);
    logic signed [16:0] rounded;
    logic signed [9:0]  scaled;
    rounded = sum + 17'sd64;
    scaled = 10'(rounded >>> 7);
    if (scaled > 10'sd127) begin
      return 8'h7f;
    end
    if (scaled < -10'sd128) begin
      return 8'h80;
    end
    return scaled[7:0];
  endfunction

  // Pick a free half with the first beat
  assign load_begin = beat_valid && !active;
  assign beat_half  = active ? half : free_half;

  // Count beats and hold the tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      half       <= 1'b0;
      beat_count <= '0;
    end else if (beat_abort || (beat_valid && beat_last)) begin
      active     <= 1'b0;
      beat_count <= '0;
    end else if (beat_valid) begin
      active     <= 1'b1;
      half       <= beat_half;
      beat_count <= beat_count + {8'd0, !beat_count[8]};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      load_tag <= beat_tag;
    end
  end

  // Look up the beat's rotation
  derotation_rom u_rom (
    .phase     (beat_count[3:0]),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_write <= 1'b0;
      rotate_last  <= 1'b0;
      rotate_abort <= 1'b0;
    end else begin
      rotate_write <= beat_valid && !beat_abort && !beat_count[8];
      rotate_last  <= beat_valid && beat_last && !beat_abort;
      rotate_abort <= beat_abort && (active || beat_valid);
    end
  end

  always_ff @(posedge clk) begin
    rotate_half         <= beat_half;
    rotate_address      <= beat_count[7:0];
    rotate_sample       <= beat_data;
    rotate_cos_select   <= magnitude_select(cos_value);
    rotate_sin_select   <= magnitude_select(sin_value);
    rotate_cos_negative <= cos_value < 0;
    rotate_sin_negative <= sin_value < 0;
  end

  // Scale both antennas by the rotation's magnitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      product_last  <= 1'b0;
      product_abort <= 1'b0;
    end else begin
      product_write <= rotate_write;
      product_last  <= rotate_last;
      product_abort <= rotate_abort;
    end
  end

  always_ff @(posedge clk) begin
    product_half         <= rotate_half;
    product_address      <= rotate_address;
    product_cos_negative <= rotate_cos_negative;
    product_sin_negative <= rotate_sin_negative;
    for (int antenna = 0; antenna < 2; antenna++) begin
      re_cos[antenna] <= scale(rotate_sample[16*antenna +: 8], rotate_cos_select);
      im_sin[antenna] <= scale(rotate_sample[16*antenna+8 +: 8], rotate_sin_select);
      re_sin[antenna] <= scale(rotate_sample[16*antenna +: 8], rotate_sin_select);
      im_cos[antenna] <= scale(rotate_sample[16*antenna+8 +: 8], rotate_cos_select);
    end
  end

  // Apply the signs and sum in the beat's byte order
  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      rotated[16*antenna +: 8]   = saturate_sample(signed_term(re_cos[antenna], product_cos_negative) - signed_term(im_sin[antenna], product_sin_negative));
      rotated[16*antenna+8 +: 8] = saturate_sample(signed_term(re_sin[antenna], product_sin_negative) + signed_term(im_cos[antenna], product_cos_negative));
    end
  end

  // Write the half and report the burst's end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      loaded       <= 1'b0;
      aborted      <= 1'b0;
    end else begin
      write_enable <= product_write;
      loaded       <= product_last && !product_abort;
      aborted      <= product_abort;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {product_half, product_address};
    write_data    <= rotated;
    load_half     <= product_half;
  end

  assign busy = rotate_write || rotate_last || rotate_abort || product_write || product_last || product_abort || write_enable || loaded || aborted;

endmodule
