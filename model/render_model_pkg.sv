// Bit-exact reference model of the image rendered from one volume and one view.
package render_model_pkg;

  // SIZES
  localparam int SAMPLES = 2;                  // samples a ray step, as the partition's parameter
  localparam int STEP_SCALE = (SAMPLES == 1) ? 64 : (SAMPLES == 2) ? 32 : 21;
  localparam int PLANE_LINES = 64;
  localparam int LINE_SAMPLES = 128;
  localparam int PLANE_SIZE = PLANE_LINES * LINE_SAMPLES;
  localparam int PLANE_WORDS = PLANE_SIZE / 8;
  localparam int IMAGE_WIDTH = 128;
  localparam int IMAGE_HEIGHT = 64;
  localparam int IMAGE_SIZE = IMAGE_WIDTH * IMAGE_HEIGHT;
  localparam int MAX_PLANES = 96;

  // TYPES
  typedef byte unsigned plane_t [PLANE_SIZE];  // sample s of line l at l*128 + s
  typedef logic [31:0] image_t [IMAGE_SIZE];   // pixel (u, v) at v*128 + u

  typedef struct {
    logic [11:0] origin_line;
    logic [11:0] origin_sample;
    logic [11:0] col_line;
    logic [11:0] col_sample;
    logic [11:0] row_line;
    logic [11:0] row_sample;
    logic [11:0] adv_line;
    logic [11:0] adv_sample;
    logic [7:0] ramp_low;
    logic [7:0] ramp_slope;
    logic [7:0] tint_red;
    logic [7:0] tint_green;
    logic [7:0] tint_blue;
    logic [9:0] stop_level;
  } view_t;

  typedef struct {
    int red;
    int green;
    int blue;
    int opacity;
    int line;                                  // signed, -2048 to 2047
    int sample;
  } ray_t;

  typedef ray_t ray_image_t [IMAGE_SIZE];

  // VIEWS
  function automatic view_t reset_view();
    view_t view;
    view.origin_line = 12'h000;
    view.origin_sample = 12'h000;
    view.col_line = 12'h008;
    view.col_sample = 12'h000;
    view.row_line = 12'h000;
    view.row_sample = 12'h010;
    view.adv_line = 12'h000;
    view.adv_sample = 12'h000;
    view.ramp_low = 8'h00;
    view.ramp_slope = 8'h04;
    view.tint_red = 8'hFF;
    view.tint_green = 8'hFF;
    view.tint_blue = 8'hFF;
    view.stop_level = 10'd1020;
    return view;
  endfunction

  // ARITHMETIC
  function automatic int wrap_position(int value);
    int wrapped;
    wrapped = value & 12'hFFF;
    if (wrapped >= 2048) begin
      wrapped = wrapped - 4096;
    end
    return wrapped;
  endfunction

  function automatic int signed_position(logic [11:0] value);
    return wrap_position(int'(value));
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Samples outside the plane or outside the two-word window read as 0.
  function automatic int plane_value(const ref plane_t plane, input int line, input int index, input int window);
    if (line < 0 || line >= PLANE_LINES) begin
      return 0;
    end
    if (index < 0 || index >= LINE_SAMPLES) begin
      return 0;
    end
    if (index < 8 * window || index > 8 * window + 15) begin
      return 0;
    end
    return int'(plane[line * LINE_SAMPLES + index]);
  endfunction

  // RAY START
  function automatic void start_rays(ref ray_image_t rays, input view_t view);
    int line;
    int sample;
    for (int v = 0; v < IMAGE_HEIGHT; v++) begin
      for (int u = 0; u < IMAGE_WIDTH; u++) begin
        line = signed_position(view.origin_line) + u * signed_position(view.col_line) + v * signed_position(view.row_line);
        sample = signed_position(view.origin_sample) + u * signed_position(view.col_sample) + v * signed_position(view.row_sample);
        rays[v * IMAGE_WIDTH + u].red = 0;
        rays[v * IMAGE_WIDTH + u].green = 0;
        rays[v * IMAGE_WIDTH + u].blue = 0;
        rays[v * IMAGE_WIDTH + u].opacity = 0;
        rays[v * IMAGE_WIDTH + u].line = wrap_position(line);
        rays[v * IMAGE_WIDTH + u].sample = wrap_position(sample);
      end
    end
  endfunction

  // A sample is inside when one of its four neighbours is a sample of the plane.
  function automatic bit inside_plane(int line, int sample);
    return line > -16 && line < 16 * PLANE_LINES && sample > -8 && sample < 8 * LINE_SAMPLES;
  endfunction

  // RAY STEP
  function automatic void step_ray(ref ray_t ray, const ref plane_t plane, input view_t view);
    int line_at [SAMPLES];
    int sample_at [SAMPLES];
    int value [SAMPLES];
    int alpha [SAMPLES];
    int red [SAMPLES];
    int green [SAMPLES];
    int blue [SAMPLES];
    int adv_line;
    int adv_sample;
    int mean;
    int pair_line;
    int window;
    int lowest_index;
    int line_weight;
    int index;
    int sample_weight;
    int a;
    int b;
    int c;
    int d;
    int upper;
    int lower;
    int weight;
    bit in_plane [SAMPLES];
    bit any_in_plane;

    if (ray.opacity >= int'(view.stop_level)) begin
      return;
    end

    adv_line = signed_position(view.adv_line);
    adv_sample = signed_position(view.adv_sample);

    // sample positions
    // Exact sums: a sample beyond line 127 must not wrap round to line 0 and be read there.
    any_in_plane = 1'b0;
    for (int k = 0; k < SAMPLES; k++) begin
      line_at[k] = ray.line + ((k * adv_line * STEP_SCALE) >>> 6);
      sample_at[k] = ray.sample + ((k * adv_sample * STEP_SCALE) >>> 6);
      in_plane[k] = inside_plane(line_at[k], sample_at[k]);
      any_in_plane |= in_plane[k];
    end

    // no sample inside: nothing fetched, colour and opacity kept
    if (!any_in_plane) begin
      ray.line = wrap_position(ray.line + adv_line);
      ray.sample = wrap_position(ray.sample + adv_sample);
      return;
    end

    // line pair and word window
    mean = (line_at[0] + line_at[SAMPLES - 1]) >>> 1;
    pair_line = mean >>> 4;
    lowest_index = sample_at[0] >>> 3;
    for (int k = 1; k < SAMPLES; k++) begin
      lowest_index = minimum(lowest_index, sample_at[k] >>> 3);
    end
    window = lowest_index >>> 3;

    // bilinear samples and classification
    for (int k = 0; k < SAMPLES; k++) begin
      line_weight = clamp(line_at[k] - 16 * pair_line, 0, 16);
      index = sample_at[k] >>> 3;
      sample_weight = sample_at[k] & 7;
      a = plane_value(plane, pair_line, index, window);
      b = plane_value(plane, pair_line, index + 1, window);
      c = plane_value(plane, pair_line + 1, index, window);
      d = plane_value(plane, pair_line + 1, index + 1, window);
      upper = a * (8 - sample_weight) + b * sample_weight;
      lower = c * (8 - sample_weight) + d * sample_weight;
      value[k] = in_plane[k] ? (upper * (16 - line_weight) + lower * line_weight) >> 7 : 0;
      alpha[k] = minimum(1023, ((value[k] > int'(view.ramp_low)) ? value[k] - int'(view.ramp_low) : 0) * int'(view.ramp_slope));
      red[k] = (value[k] * int'(view.tint_red)) >> 6;
      green[k] = (value[k] * int'(view.tint_green)) >> 6;
      blue[k] = (value[k] * int'(view.tint_blue)) >> 6;
    end

    // front-to-back compositing
    for (int k = 0; k < SAMPLES; k++) begin
      weight = ((1023 - ray.opacity) * alpha[k]) >> 10;
      ray.red = minimum(1023, ray.red + ((weight * red[k]) >> 10));
      ray.green = minimum(1023, ray.green + ((weight * green[k]) >> 10));
      ray.blue = minimum(1023, ray.blue + ((weight * blue[k]) >> 10));
      ray.opacity = minimum(1023, ray.opacity + weight);
    end

    ray.line = wrap_position(ray.line + adv_line);
    ray.sample = wrap_position(ray.sample + adv_sample);
  endfunction

  function automatic void step_plane(ref ray_image_t rays, const ref plane_t plane, input view_t view);
    for (int pixel = 0; pixel < IMAGE_SIZE; pixel++) begin
      step_ray(rays[pixel], plane, view);
    end
  endfunction

  // PIXELS
  function automatic logic [31:0] pixel_of(ray_t ray);
    logic [9:0] red;
    logic [9:0] green;
    logic [9:0] blue;
    logic [9:0] opacity;
    red = ray.red[9:0];
    green = ray.green[9:0];
    blue = ray.blue[9:0];
    opacity = ray.opacity[9:0];
    return {opacity[9:2], red[9:2], green[9:2], blue[9:2]};
  endfunction

  function automatic void image_of(const ref ray_image_t rays, ref image_t image);
    for (int pixel = 0; pixel < IMAGE_SIZE; pixel++) begin
      image[pixel] = pixel_of(rays[pixel]);
    end
  endfunction

  // PLANE WORDS
  // Word w of a plane holds samples 8*(w%16) to 8*(w%16)+7 of line w/16, sample 0 in bits 7:0.
  function automatic logic [63:0] plane_word(const ref plane_t plane, input int word);
    logic [63:0] data;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      data[8 * byte_index +: 8] = plane[word * 8 + byte_index];
    end
    return data;
  endfunction

endpackage
