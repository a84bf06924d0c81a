// Ray-state read, sample positions, line pair and window, and bilinear samples.
module sampler #(
  parameter SAMPLES = 2
) (
  input  logic                    step_clk,
  input  logic                    rst_n,
  input  logic                    first_plane,     // state is the start position
  input  logic [11:0]             adv_line,
  input  logic [11:0]             adv_sample,
  input  logic [SAMPLES*12-1:0]   line_offsets,    // sample k at bits 12k+11:12k
  input  logic [SAMPLES*12-1:0]   sample_offsets,
  input  logic [9:0]              stop_level,

  // FIRST STAGE
  input  logic                    ray_valid,
  input  logic                    ray_odd_index,   // bank of the ray
  input  logic [11:0]             ray_line,
  input  logic [11:0]             ray_sample,
  input  logic [63:0]             read_data_even,
  input  logic [63:0]             read_data_odd,

  // DECIDE STAGE
  output logic                    decide_valid,
  output logic [7:0]              decide_line,
  output logic [5:0]              decide_word,

  // WINDOWS OF THE STEP IN STAGE 11
  input  logic [63:0]             window_even_low,
  input  logic [63:0]             window_even_high,
  input  logic [63:0]             window_odd_low,
  input  logic [63:0]             window_odd_high,

  // STAGE 13
  output logic                    value_valid,
  output logic [SAMPLES*8-1:0]    value,           // sample k at bits 8k+7:8k
  output logic [29:0]             value_colour,
  output logic [9:0]              value_opacity,
  output logic                    value_stopped,
  output logic [23:0]             value_position
);

  localparam int LAST = SAMPLES - 1;

  // STEP STAGES
  logic        valid     [1:13];
  logic        ray_odd   [1:2];
  logic [11:0] start_line   [1:2];
  logic [11:0] start_sample [1:2];
  logic [29:0] colour    [3:13];
  logic [9:0]  opacity   [3:13];
  logic        stopped   [3:13];
  logic [23:0] position  [3:13];

  logic [12:0] line_at      [3:3][SAMPLES];  // exact sums, no wrap
  logic [12:0] sample_at    [3:3][SAMPLES];
  logic        in_plane     [4:4][SAMPLES];  // else the sample reads zero
  logic [11:0] line_wrapped [4:4][SAMPLES];  // exact for a sample inside
  logic [8:0]  index_at     [4:4][SAMPLES];
  logic [2:0]  sample_fraction [4:12][SAMPLES];
  logic [7:0]  pair_line [4:4];
  logic [5:0]  window_word [4:4];

  logic [3:0]  offset      [5:11][SAMPLES];
  logic        left_inside [5:11][SAMPLES];
  logic        right_inside[5:11][SAMPLES];
  logic [4:0]  line_weight [5:12][SAMPLES];
  logic        top_valid    [5:11];
  logic        bottom_valid [5:11];
  logic        top_odd      [5:11];

  logic [10:0] top_sum    [12:12][SAMPLES];
  logic [10:0] bottom_sum [12:12][SAMPLES];
  logic [7:0]  sample_value [13:13][SAMPLES];

  // STATE SELECT
  logic [63:0] state;
  logic [11:0] state_line;
  logic [11:0] state_sample;
  logic        state_stopped;

  assign state         = first_plane ? {40'd0, start_line[2], start_sample[2]}
                       : (ray_odd[2] ? read_data_odd : read_data_even);
  assign state_line    = state[23:12];
  assign state_sample  = state[11:0];
  assign state_stopped = (state[33:24] >= stop_level);

  // SAMPLES INSIDE THE PLANE
  // A sample is inside when -16 < line < 1024 and -8 < sample < 1024, in 1/16 line and 1/8 sample.
  logic line_inside     [SAMPLES];
  logic sample_inside   [SAMPLES];
  logic position_inside [SAMPLES];
  logic any_inside;

  always_comb begin
    any_inside = 1'b0;
    for (int k = 0; k < SAMPLES; k++) begin
      line_inside[k]     = (line_at[3][k][12:10] == 3'b000) || ((line_at[3][k][12:4] == 9'h1FF) && (line_at[3][k][3:0] != 4'd0));
      sample_inside[k]   = (sample_at[3][k][12:10] == 3'b000) || ((sample_at[3][k][12:3] == 10'h3FF) && (sample_at[3][k][2:0] != 3'd0));
      position_inside[k] = line_inside[k] && sample_inside[k];
      any_inside         = any_inside || position_inside[k];
    end
  end

  // PAIR AND WINDOW
  logic [12:0] line_sum;
  logic [9:0]  index_min;

  // The mean of the first and last sample picks the line pair. With a sample
  // inside, the pair line fits eight bits and the window word six, so the sum
  // keeps 13 bits and the word drops the top bits of the lowest index.
  assign line_sum = line_at[3][0] + line_at[3][LAST];

  always_comb begin
    index_min = sample_at[3][0][12:3];
    for (int k = 1; k < SAMPLES; k++) begin
      if ($signed(sample_at[3][k][12:3]) < $signed(index_min)) begin
        index_min = sample_at[3][k][12:3];
      end
    end
  end

  // The fetch decides a stage before the pair and window are registered, to gain a cycle for the slab read.
  assign decide_valid = valid[3] && !stopped[3] && any_inside;
  assign decide_line  = line_sum[12:5];
  assign decide_word  = index_min[8:3];

  // OFFSETS AND LINE WEIGHTS
  logic [9:0]  offset_full [SAMPLES];
  logic [12:0] line_difference [SAMPLES];
  logic [4:0]  weight [SAMPLES];

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      offset_full[k]     = {index_at[4][k][8], index_at[4][k]} - {window_word[4][5], window_word[4], 3'd0};
      line_difference[k] = {line_wrapped[4][k][11], line_wrapped[4][k]} - {pair_line[4][7], pair_line[4], 4'd0};
      if (line_difference[k][12]) begin
        weight[k] = 5'd0;
      end else if (line_difference[k] > 13'd16) begin
        weight[k] = 5'd16;
      end else begin
        weight[k] = line_difference[k][4:0];
      end
    end
  end

  // VALID BITS
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 13; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= ray_valid;
      for (int stage = 2; stage <= 13; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  // STAGES 1 TO 11
  always_ff @(posedge step_clk) begin
    // STATE READ AND POSITIONS
    ray_odd[1]      <= ray_odd_index;
    start_line[1]   <= ray_line;
    start_sample[1] <= ray_sample;
    ray_odd[2]      <= ray_odd[1];
    start_line[2]   <= start_line[1];
    start_sample[2] <= start_sample[1];

    colour[3]   <= state[63:34];
    opacity[3]  <= state[33:24];
    stopped[3]  <= state_stopped;
    position[3] <= state_stopped ? state[23:0] : {state_line + adv_line, state_sample + adv_sample};
    for (int k = 0; k < SAMPLES; k++) begin
      line_at[3][k]   <= {state_line[11], state_line} + {line_offsets[12*k+11], line_offsets[12*k +: 12]};
      sample_at[3][k] <= {state_sample[11], state_sample} + {sample_offsets[12*k+11], sample_offsets[12*k +: 12]};
    end

    pair_line[4]   <= line_sum[12:5];
    window_word[4] <= index_min[8:3];
    for (int k = 0; k < SAMPLES; k++) begin
      in_plane[4][k]        <= position_inside[k];
      line_wrapped[4][k]    <= line_at[3][k][11:0];
      index_at[4][k]        <= sample_at[3][k][11:3];
      sample_fraction[4][k] <= sample_at[3][k][2:0];
    end

    top_valid[5]    <= (pair_line[4][7:6] == 2'b00);
    bottom_valid[5] <= (pair_line[4] == 8'hFF) || ((pair_line[4][7:6] == 2'b00) && (pair_line[4][5:0] != 6'd63));
    top_odd[5]      <= pair_line[4][0];
    for (int k = 0; k < SAMPLES; k++) begin
      offset[5][k]          <= offset_full[k][3:0];
      left_inside[5][k]     <= in_plane[4][k] && (offset_full[k] <= 10'd15);
      right_inside[5][k]    <= in_plane[4][k] && (offset_full[k] <= 10'd14);
      line_weight[5][k]     <= weight[k];
      sample_fraction[5][k] <= sample_fraction[4][k];
    end

    // STATE CARRY
    for (int stage = 4; stage <= 13; stage++) begin
      colour[stage]   <= colour[stage-1];
      opacity[stage]  <= opacity[stage-1];
      stopped[stage]  <= stopped[stage-1];
      position[stage] <= position[stage-1];
    end

    // WAIT FOR SLAB WORDS
    for (int stage = 6; stage <= 11; stage++) begin
      top_valid[stage]    <= top_valid[stage-1];
      bottom_valid[stage] <= bottom_valid[stage-1];
      top_odd[stage]      <= top_odd[stage-1];
      for (int k = 0; k < SAMPLES; k++) begin
        offset[stage][k]          <= offset[stage-1][k];
        left_inside[stage][k]     <= left_inside[stage-1][k];
        right_inside[stage][k]    <= right_inside[stage-1][k];
        line_weight[stage][k]     <= line_weight[stage-1][k];
        sample_fraction[stage][k] <= sample_fraction[stage-1][k];
      end
    end
    for (int k = 0; k < SAMPLES; k++) begin
      line_weight[12][k]     <= line_weight[11][k];
      sample_fraction[12][k] <= sample_fraction[11][k];
    end
  end

  // BILINEAR SAMPLES
  // Stage 11 picks the four samples around each position and weights them
  // along the line, stage 12 across the lines. A zero byte above each window
  // serves the right-hand sample at the window edge.
  logic [135:0] even_window;
  logic [135:0] odd_window;
  logic [7:0]   even_left    [SAMPLES];
  logic [7:0]   even_right   [SAMPLES];
  logic [7:0]   odd_left     [SAMPLES];
  logic [7:0]   odd_right    [SAMPLES];
  logic [7:0]   top_left     [SAMPLES];
  logic [7:0]   top_right    [SAMPLES];
  logic [7:0]   bottom_left  [SAMPLES];
  logic [7:0]   bottom_right [SAMPLES];
  logic [4:0]   right_offset [SAMPLES];

  assign even_window = {8'd0, window_even_high, window_even_low};
  assign odd_window  = {8'd0, window_odd_high, window_odd_low};

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      right_offset[k] = {1'b0, offset[11][k]} + 5'd1;
      even_left[k]    = even_window[8*offset[11][k] +: 8];
      even_right[k]   = even_window[8*right_offset[k] +: 8];
      odd_left[k]     = odd_window[8*offset[11][k] +: 8];
      odd_right[k]    = odd_window[8*right_offset[k] +: 8];
      top_left[k]     = (top_valid[11] && left_inside[11][k]) ? (top_odd[11] ? odd_left[k] : even_left[k]) : 8'd0;
      top_right[k]    = (top_valid[11] && right_inside[11][k]) ? (top_odd[11] ? odd_right[k] : even_right[k]) : 8'd0;
      bottom_left[k]  = (bottom_valid[11] && left_inside[11][k]) ? (top_odd[11] ? even_left[k] : odd_left[k]) : 8'd0;
      bottom_right[k] = (bottom_valid[11] && right_inside[11][k]) ? (top_odd[11] ? even_right[k] : odd_right[k]) : 8'd0;
    end
  end

  logic [10:0] left_weight  [SAMPLES];
  logic [10:0] right_weight [SAMPLES];
  logic [15:0] upper_weight [SAMPLES];
  logic [15:0] lower_weight [SAMPLES];
  logic [15:0] blend_sum    [SAMPLES];

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      right_weight[k] = {8'd0, sample_fraction[11][k]};
      left_weight[k]  = 11'd8 - right_weight[k];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < SAMPLES; k++) begin
      top_sum[12][k]    <= {3'd0, top_left[k]} * left_weight[k] + {3'd0, top_right[k]} * right_weight[k];
      bottom_sum[12][k] <= {3'd0, bottom_left[k]} * left_weight[k] + {3'd0, bottom_right[k]} * right_weight[k];
    end
  end

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      lower_weight[k] = {11'd0, line_weight[12][k]};
      upper_weight[k] = 16'd16 - lower_weight[k];
      blend_sum[k]    = {5'd0, top_sum[12][k]} * upper_weight[k] + {5'd0, bottom_sum[12][k]} * lower_weight[k];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < SAMPLES; k++) begin
      sample_value[13][k] <= blend_sum[k][14:7];
    end
  end

  // STAGE 13 OUTPUTS
  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      value[8*k +: 8] = sample_value[13][k];
    end
  end

  assign value_valid    = valid[13];
  assign value_colour   = colour[13];
  assign value_opacity  = opacity[13];
  assign value_stopped  = stopped[13];
  assign value_position = position[13];

endmodule
