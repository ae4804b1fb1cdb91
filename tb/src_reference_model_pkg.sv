// ----------------------------------------------------------------------------
// src_reference_model_pkg.sv  Behavioural model of the resampler data path
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package src_reference_model_pkg;

  // ==========================================================================
  // Constants of the block specification
  // ==========================================================================

  localparam int     HB23_COUNT = 6;
  localparam int     HB47_COUNT = 12;
  localparam int     CENTRE     = 65536;
  localparam longint K6         = 43691;
  localparam logic [31:0] STEP_MIN = 32'h4000_0000;
  localparam logic [31:0] STEP_MAX = 32'h8000_0000;

  localparam int HB23 [HB23_COUNT] = '{-22, 317, -1379, 4125, -10882, 40609};
  localparam int HB47 [HB47_COUNT] = '{-3, 21, -73, 188, -411, 801, -1441, 2457, -4084, 6895,
                                       -12990, 41408};

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic logic [31:0] clamp_step(logic [31:0] step);
    if (step < STEP_MIN)
      return STEP_MIN;
    if (step > STEP_MAX)
      return STEP_MAX;
    return step;
  endfunction

  // Decimation field as it acts: 7 runs as 6
  function automatic int effective_decim(int field);
    return (field > 6) ? 6 : field;
  endfunction

  // ==========================================================================
  // Halfband stage
  // ==========================================================================

  class halfband_stage;
    int pairs [$];
    int shift;
    int count;
    int history [64];

    function new(int shift_bits, bit long_set);
      shift = shift_bits;
      if (long_set)
        foreach (HB47[p]) pairs.push_back(HB47[p]);
      else
        foreach (HB23[p]) pairs.push_back(HB23[p]);
      count = 0;
      foreach (history[i]) history[i] = 0;
    endfunction

    function int sample(int index);
      if (index < 0)
        return 0;
      return history[index & 63];
    endfunction

    // Takes u[n]; gives v[k] when n = 2k + 1
    function bit push(int value, output int result);
      int     newest;
      int     width;
      longint sum;

      newest = count;
      history[newest & 63] = value;
      count++;
      result = 0;
      if ((newest & 1) == 0)
        return 0;

      // Symmetric pairs around the centre tap u[2k + 2 - 2K]
      width = pairs.size();
      sum = longint'(CENTRE) * sample(newest - (2 * width - 1));
      for (int p = 0; p < width; p++)
        sum += longint'(pairs[p]) * (sample(newest - 2 * p) + sample(newest - (4 * width - 2) + 2 * p));

      sum += longint'(1) << (shift - 1);
      result = saturate16(sum >>> shift);
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Farrow resampler
  // ==========================================================================

  class farrow_stage;
    longint unsigned step;
    longint unsigned output_index;
    int              count;
    int              history [8];

    function new(logic [31:0] step_value);
      step = step_value;
      output_index = 0;
      count = 0;
      foreach (history[i]) history[i] = 0;
    endfunction

    function int sample(longint index);
      if (index < 0)
        return 0;
      return history[index & 7];
    endfunction

    function longint unsigned position(longint unsigned index);
      return index * step;
    endfunction

    function int interpolate(longint unsigned place);
      longint base;
      longint mu;
      longint m2;
      longint m3;
      longint a1;
      longint a2;
      longint a3;
      longint previous;
      longint here;
      longint next;
      longint after;
      longint d1;
      longint d2;
      longint d3;

      base = longint'(place >> 30);
      mu = longint'((place >> 12) & 64'h3FFFF);
      previous = sample(base - 1);
      here = sample(base);
      next = sample(base + 1);
      after = sample(base + 2);

      // Coefficients scaled by six
      d1 = 6 * next - 3 * here - 2 * previous - after;
      d2 = 3 * previous + 3 * next - 6 * here;
      d3 = after - previous + 3 * here - 3 * next;

      // Phase terms, truncated
      m2 = (mu * mu) >> 18;
      m3 = (m2 * mu) >> 18;
      a1 = (mu * K6) >> 18;
      a2 = (m2 * K6) >> 18;
      a3 = (m3 * K6) >> 18;

      return saturate16(here + ((d1 * a1 + d2 * a2 + d3 * a3 + (longint'(1) << 17)) >>> 18));
    endfunction

    // Takes x[m]; gives every output whose x[n + 2] is now present
    function void push(int value, ref int results [$]);
      longint unsigned newest;
      longint unsigned place;

      newest = count;
      history[newest & 7] = value;
      count++;
      forever begin
        place = position(output_index);
        if ((place >> 30) + 2 > newest)
          break;
        results.push_back(interpolate(place));
        output_index++;
      end
    endfunction
  endclass

  // ==========================================================================
  // Whole chain with word packing
  // ==========================================================================

  class src_model;
    logic [31:0]     step;
    halfband_stage   stages [$];
    farrow_stage     farrow;
    logic [15:0]     lanes [4];
    int              lane_count;
    longint          samples_out;
    logic [63:0]     words [$];
    longint          word_edges [$];

    function new(int field, logic [31:0] step_value);
      int decim;
      int cascade;
      halfband_stage stage;

      step = clamp_step(step_value);
      decim = effective_decim(field);

      stage = new(15, 0);
      stages.push_back(stage);
      if (decim >= 1) begin
        stage = new(17, 0);
        stages.push_back(stage);
      end

      // Cascade: HB23 stages, then HB47 last
      cascade = (decim >= 2) ? decim - 1 : 0;
      for (int s = 1; s <= cascade; s++) begin
        stage = new(17, s == cascade);
        stages.push_back(stage);
      end

      farrow = new(step);
      lane_count = 0;
      samples_out = 0;
    endfunction

    // One accepted west word; edge tags the words it completes
    function void push_word(logic [55:0] data, longint edge_number);
      int values [$];
      int next_values [$];
      int results [$];
      int result;

      for (int lane = 0; lane < 4; lane++)
        values.push_back(int'($signed(data[14 * lane +: 14])));

      foreach (stages[s]) begin
        next_values.delete();
        foreach (values[i])
          if (stages[s].push(values[i], result))
            next_values.push_back(result);
        values = next_values;
      end

      foreach (values[i])
        farrow.push(values[i], results);

      foreach (results[i]) begin
        lanes[lane_count] = results[i][15:0];
        lane_count++;
        samples_out++;
        if (lane_count == 4) begin
          words.push_back({lanes[3], lanes[2], lanes[1], lanes[0]});
          word_edges.push_back(edge_number);
          lane_count = 0;
        end
      end
    endfunction
  endclass

endpackage
