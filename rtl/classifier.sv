// Opacity ramp and tint of each sample.
module classifier #(
  parameter SAMPLES = 2
) (
  input  logic                   step_clk,
  input  logic                   rst_n,
  input  logic [7:0]             ramp_low,
  input  logic [7:0]             ramp_slope,
  input  logic [23:0]            tint,            // red 7:0, green 15:8, blue 23:16

  // STAGE 13
  input  logic                   value_valid,
  input  logic [SAMPLES*8-1:0]   value,
  input  logic [29:0]            value_colour,
  input  logic [9:0]             value_opacity,
  input  logic                   value_stopped,
  input  logic [23:0]            value_position,

  // STAGE 16
  output logic                   class_valid,
  output logic [SAMPLES*10-1:0]  class_alpha,     // sample k at bits 10k+9:10k
  output logic [SAMPLES*30-1:0]  class_colour,    // sample k at bits 30k+29:30k, red highest
  output logic [29:0]            class_ray_colour,
  output logic [9:0]             class_ray_opacity,
  output logic [23:0]            class_position
);

  logic        valid    [14:16];
  logic [29:0] colour   [14:16];
  logic [9:0]  opacity  [14:16];
  logic        stopped  [14:15];
  logic [23:0] position [14:16];

  logic [7:0]  excess        [14:14][SAMPLES];
  logic [29:0] sample_colour [14:16][SAMPLES];
  logic [15:0] alpha_product [15:15][SAMPLES];
  logic [9:0]  alpha         [16:16][SAMPLES];

  // VALID BITS
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[14] <= 1'b0;
      valid[15] <= 1'b0;
      valid[16] <= 1'b0;
    end else begin
      valid[14] <= value_valid;
      valid[15] <= valid[14];
      valid[16] <= valid[15];
    end
  end

  // STATE CARRY
  always_ff @(posedge step_clk) begin
    colour[14]   <= value_colour;
    opacity[14]  <= value_opacity;
    stopped[14]  <= value_stopped;
    position[14] <= value_position;
    colour[15]   <= colour[14];
    opacity[15]  <= opacity[14];
    stopped[15]  <= stopped[14];
    position[15] <= position[14];
    colour[16]   <= colour[15];
    opacity[16]  <= opacity[15];
    position[16] <= position[15];
  end

  // RAMP OFFSET AND TINT
  logic [7:0]  sample_value [SAMPLES];
  logic [15:0] red_product   [SAMPLES];
  logic [15:0] green_product [SAMPLES];
  logic [15:0] blue_product  [SAMPLES];

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      sample_value[k]  = value[8*k +: 8];
      red_product[k]   = sample_value[k] * tint[7:0];
      green_product[k] = sample_value[k] * tint[15:8];
      blue_product[k]  = sample_value[k] * tint[23:16];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < SAMPLES; k++) begin
      excess[14][k]        <= (sample_value[k] > ramp_low) ? (sample_value[k] - ramp_low) : 8'd0;
      sample_colour[14][k] <= {red_product[k][15:6], green_product[k][15:6], blue_product[k][15:6]};

      // OPACITY RAMP
      alpha_product[15][k] <= excess[14][k] * ramp_slope;
      sample_colour[15][k] <= sample_colour[14][k];

      // SATURATION
      // A ray at the stop level gets zero opacity, so the blender keeps its state.
      if (stopped[15]) begin
        alpha[16][k] <= 10'd0;
      end else if (alpha_product[15][k] > 16'd1023) begin
        alpha[16][k] <= 10'd1023;
      end else begin
        alpha[16][k] <= alpha_product[15][k][9:0];
      end
      sample_colour[16][k] <= sample_colour[15][k];
    end
  end

  // STAGE 16 OUTPUTS
  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      class_alpha[10*k +: 10]  = alpha[16][k];
      class_colour[30*k +: 30] = sample_colour[16][k];
    end
  end

  assign class_valid       = valid[16];
  assign class_ray_colour  = colour[16];
  assign class_ray_opacity = opacity[16];
  assign class_position    = position[16];

endmodule
