// Records, random numbers and coefficient tables for the top-level testbench
package lpc_tb_pkg;
  timeunit 1ns;
  timeprecision 1fs;

  import lpc_pkg::*;

  // what the bench can say about a line
  typedef enum int {
    ANSWER_NO,
    ANSWER_YES,
    ANSWER_MAYBE
  } answer_t;

  // xorshift64*, so that a run repeats whatever seed the simulator is given
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h2545_f491_4f6c_dd1d;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return 32'(next() >> 32);
    endfunction
  endclass

  // Catmull-Rom weight of a tap at signed distance from the sample point
  function automatic real cubic_weight(real distance);
    real a;
    a = distance < 0.0 ? -distance : distance;
    if (a < 1.0)
      return 1.5 * a * a * a - 2.5 * a * a + 1.0;
    if (a < 2.0)
      return -0.5 * a * a * a + 2.5 * a * a - 4.0 * a + 2.0;
    return 0.0;
  endfunction

  // One phase of the interpolation table, rounded so that the taps sum to exactly 16384
  function automatic void kernel_phase(int phase, output logic signed [15:0] taps[TAPS]);
    real fraction;
    int sum;
    int rounded;
    int centre;
    fraction = real'(phase) / real'(PHASES);
    sum = 0;
    for (int t = 0; t < TAPS; t++) begin
      rounded = int'(cubic_weight(real'(t + TAP_FIRST) - fraction) * 16384.0);
      taps[t] = 16'(rounded);
      sum += rounded;
    end
    centre = (fraction < 0.5) ? -TAP_FIRST : 1 - TAP_FIRST;
    if (centre >= TAPS)
      centre = TAPS - 1;
    taps[centre] = 16'(int'(taps[centre]) + 16384 - sum);
  endfunction

  // Coefficient words in macro order (word macro * PHASES + phase), as the loads write them
  function automatic void interpolation_table(ref logic [31:0] words[]);
    logic signed [15:0] taps[TAPS];
    words = new[COEF_RAMS * PHASES];
    foreach (words[i])
      words[i] = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      kernel_phase(phase, taps);
      for (int t = 0; t < TAPS; t++) begin
        if (t % 2 == 0)
          words[(t / 2) * PHASES + phase][15:0] = taps[t];
        else
          words[(t / 2) * PHASES + phase][31:16] = taps[t];
      end
    end
  endfunction

  // Large and uneven taps, so that sums leave the pixel range and clamp
  function automatic void rough_table(random_source source, ref logic [31:0] words[]);
    interpolation_table(words);
    foreach (words[i]) begin
      if (source.chance(30))
        words[i] = source.word();
      else if (source.chance(20))
        words[i] = words[i] ^ {source.word() & 32'h0fff_0fff};
    end
  endfunction

  // One input line as the bench sent it and as the design may have stored it
  class input_line;
    int frame;
    int index;
    int line_pixels;
    bit counted;
    int pixels_written;
    realtime write_time[];
    bit write_seen[];
    realtime line_start_time;

    // knowledge from resets, stops and bank use
    bit lost;
    bit lost_maybe;
    bit first_lost_maybe;
    int pixels_dropped;
    bit dropped;
    bit dropped_maybe;
    bit drop_known;
    longint alloc_early;
    longint alloc_late;

    // filter result for this line
    bit result_valid;
    bit result_unsure;
    line_result_t result;
    longint stamp;

    function new(int frame_number, int line_index, int pixels);
      frame = frame_number;
      index = line_index;
      line_pixels = pixels;
      counted = 0;
      pixels_written = 0;
      write_time = new[pixels];
      write_seen = new[pixels];
      foreach (write_time[i]) begin
        write_time[i] = 0.0;
        write_seen[i] = 0;
      end
      line_start_time = 0.0;
      lost = 0;
      lost_maybe = 0;
      first_lost_maybe = 0;
      pixels_dropped = 0;
      dropped = 0;
      dropped_maybe = 0;
      drop_known = 0;
      alloc_early = -1;
      alloc_late = -1;
      result_valid = 0;
      result_unsure = 0;
      result = '0;
      stamp = -1;
    endfunction
  endclass

  // One frame as sent, with the settings and table that were in force
  class frame_record;
    int number;
    int line_pixels;
    int frame_lines;
    logic [15:0] pixels[];
    logic [31:0] coef_words[];
    input_line lines[];
    int lines_sent;
    answer_t accepted;
    int epoch;
    longint abandon_edge;
    longint abandon_late_edge;
    bit lenient;
    longint lenient_edge;
    longint start_edge;

    function new(int frame_number, int pixels_per_line, int lines_per_frame);
      number = frame_number;
      line_pixels = pixels_per_line;
      frame_lines = lines_per_frame;
      pixels = new[pixels_per_line * lines_per_frame];
      foreach (pixels[i])
        pixels[i] = '0;
      lines = new[lines_per_frame];
      foreach (lines[i])
        lines[i] = new(frame_number, i, pixels_per_line);
      lines_sent = 0;
      accepted = ANSWER_NO;
      epoch = 0;
      abandon_edge = -1;
      abandon_late_edge = -1;
      lenient = 0;
      lenient_edge = -1;
      start_edge = -1;
    endfunction
  endclass

  // One output line as the east port delivered it
  class output_line;
    logic [15:0] pixels[$];
    logic [11:0] index;
    bit frame_start;
    bit interrupted;
    bit complete;
    bit cut;
    bit compared;
    longint first_edge;
    longint near_end_edge;
    longint last_edge;
    int frame;
    longint key;

    function new();
      pixels.delete();
      index = '0;
      frame_start = 0;
      interrupted = 0;
      complete = 0;
      cut = 0;
      compared = 0;
      first_edge = -1;
      near_end_edge = -1;
      last_edge = -1;
      frame = -1;
      key = -1;
    endfunction
  endclass

  // Times that bound one core stop: the gate may close from the STOP write and has
  // closed when STOPPED is seen; it may open from the restart write and has opened
  // when STOPPED is seen low again.
  class stop_window;
    realtime close_early;
    realtime close_late;
    realtime open_early;
    realtime open_late;

    function new();
      close_early = 0.0;
      close_late = 0.0;
      open_early = 0.0;
      open_late = 0.0;
    endfunction
  endclass

endpackage
