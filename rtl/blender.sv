// Front-to-back compositing of the samples of a step, one sample after another.
module blender #(
  parameter SAMPLES = 2
) (
  input  logic                   step_clk,
  input  logic                   rst_n,

  // STAGE 16
  input  logic                   class_valid,
  input  logic [SAMPLES*10-1:0]  class_alpha,
  input  logic [SAMPLES*30-1:0]  class_colour,
  input  logic [29:0]            class_ray_colour,
  input  logic [9:0]             class_ray_opacity,
  input  logic [23:0]            class_position,

  // LAST STAGE
  output logic                   write_valid,
  output logic [63:0]            write_data
);

  // Each sample takes two stages: its weight, then the new opacity and the
  // colour products. The colour sums close in the stage after. Two stages a
  // sample keep the read-to-write distance odd for every sample count.
  localparam int FIRST = 16;
  localparam int LAST  = 17 + 2 * SAMPLES;

  logic        valid    [FIRST:LAST];
  logic [9:0]  red      [FIRST:LAST];
  logic [9:0]  green    [FIRST:LAST];
  logic [9:0]  blue     [FIRST:LAST];
  logic [9:0]  opacity  [FIRST:LAST];
  logic [23:0] position [FIRST:LAST];
  logic [9:0]  weight   [FIRST:LAST];
  logic [19:0] red_product   [FIRST:LAST];
  logic [19:0] green_product [FIRST:LAST];
  logic [19:0] blue_product  [FIRST:LAST];
  logic [9:0]  alpha         [FIRST:LAST][SAMPLES];
  logic [29:0] sample_colour [FIRST:LAST][SAMPLES];

  // STAGE 16 INPUTS
  assign valid[FIRST]         = class_valid;
  assign red[FIRST]           = class_ray_colour[29:20];
  assign green[FIRST]         = class_ray_colour[19:10];
  assign blue[FIRST]          = class_ray_colour[9:0];
  assign opacity[FIRST]       = class_ray_opacity;
  assign position[FIRST]      = class_position;
  assign weight[FIRST]        = 10'd0;
  assign red_product[FIRST]   = 20'd0;
  assign green_product[FIRST] = 20'd0;
  assign blue_product[FIRST]  = 20'd0;

  for (genvar k = 0; k < SAMPLES; k++) begin : g_input
    assign alpha[FIRST][k]         = class_alpha[10*k +: 10];
    assign sample_colour[FIRST][k] = class_colour[30*k +: 30];
  end

  function automatic logic [9:0] saturate(input logic [10:0] sum);
    saturate = sum[10] ? 10'd1023 : sum[9:0];
  endfunction

  for (genvar stage = FIRST + 1; stage <= LAST; stage++) begin : g_stage

    localparam int SAMPLE = (stage - FIRST - 1) / 2;
    localparam bit WEIGHT_STAGE = ((stage - FIRST - 1) % 2 == 0) && (stage != LAST);
    localparam bit PRODUCT_STAGE = ((stage - FIRST - 1) % 2 == 1);

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end

    always_ff @(posedge step_clk) begin
      position[stage]      <= position[stage-1];
      alpha[stage]         <= alpha[stage-1];
      sample_colour[stage] <= sample_colour[stage-1];
    end

    if (PRODUCT_STAGE) begin : g_product
      // OPACITY AND COLOUR PRODUCTS
      always_ff @(posedge step_clk) begin
        red[stage]           <= red[stage-1];
        green[stage]         <= green[stage-1];
        blue[stage]          <= blue[stage-1];
        opacity[stage]       <= saturate({1'b0, opacity[stage-1]} + {1'b0, weight[stage-1]});
        weight[stage]        <= 10'd0;
        red_product[stage]   <= weight[stage-1] * sample_colour[stage-1][SAMPLE][29:20];
        green_product[stage] <= weight[stage-1] * sample_colour[stage-1][SAMPLE][19:10];
        blue_product[stage]  <= weight[stage-1] * sample_colour[stage-1][SAMPLE][9:0];
      end
    end else begin : g_sum
      // COLOUR SUMS AND SAMPLE WEIGHT
      logic [9:0] red_sum;
      logic [9:0] green_sum;
      logic [9:0] blue_sum;

      assign red_sum   = saturate({1'b0, red[stage-1]} + {1'b0, red_product[stage-1][19:10]});
      assign green_sum = saturate({1'b0, green[stage-1]} + {1'b0, green_product[stage-1][19:10]});
      assign blue_sum  = saturate({1'b0, blue[stage-1]} + {1'b0, blue_product[stage-1][19:10]});

      always_ff @(posedge step_clk) begin
        red[stage]           <= red_sum;
        green[stage]         <= green_sum;
        blue[stage]          <= blue_sum;
        opacity[stage]       <= opacity[stage-1];
        red_product[stage]   <= 20'd0;
        green_product[stage] <= 20'd0;
        blue_product[stage]  <= 20'd0;
      end

      if (WEIGHT_STAGE) begin : g_weight
        logic [9:0]  transparency;
        logic [19:0] weight_product;

        assign transparency   = 10'd1023 - opacity[stage-1];
        assign weight_product = transparency * alpha[stage-1][SAMPLE];

        always_ff @(posedge step_clk) begin
          weight[stage] <= weight_product[19:10];
        end
      end else begin : g_last
        assign weight[stage] = 10'd0;
      end
    end

  end

  // LAST STAGE
  assign write_valid = valid[LAST];
  assign write_data  = {red[LAST], green[LAST], blue[LAST], opacity[LAST], position[LAST]};

endmodule
