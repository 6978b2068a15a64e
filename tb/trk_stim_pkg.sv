// ----------------------------------------------------------------------------
// trk_stim_pkg.sv : seeded random numbers and burst signal generator
// ----------------------------------------------------------------------------

package trk_stim_pkg;

  import trk_model_pkg::*;

  // ========================================================================
  // Random numbers
  // ========================================================================

  // xorshift64*, so that a seed gives the same run in every simulator
  class trk_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e3779b97f4a7c15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      logic [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // sum of four uniforms, about unit variance
    function real gauss();
      return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction
  endclass

  // ========================================================================
  // Sample spacing
  // ========================================================================

  // Times the sample strobe in tk_time cycles. Samples follow each other
  // every four cycles, or up to late_max cycles later at random, and samples
  // chosen by their index can be followed by pauses of given length.
  class trk_pace;
    trk_random   random;
    logic [47:0] next_stamp;
    int          late_max;
    int          pauses [int];

    function new(trk_random random, logic [47:0] first_stamp);
      this.random = random;
      next_stamp  = first_stamp;
      late_max    = 0;
    endfunction

    function bit due(logic [47:0] stamp);
      logic signed [47:0] d;
      d = stamp - next_stamp;
      return d >= 0;
    endfunction

    // the sample of the given index is presented at stamp
    function void taken(int index, logic [47:0] stamp);
      int spacing;
      spacing = 4;
      if (late_max > 0) spacing += random.range(0, late_max);
      if (pauses.exists(index)) begin
        spacing = pauses[index];
        pauses.delete(index);
      end
      next_stamp = stamp + 48'(spacing);
    endfunction

    function void pause(int after_index, int cycles);
      pauses[after_index] = cycles;
    endfunction

    // first stamp at or after the given one that lies on the current grid
    function logic [47:0] on_grid(logic [47:0] stamp);
      while (((stamp - next_stamp) & 48'h3) != 0) stamp++;
      return stamp;
    endfunction
  endclass

  // ========================================================================
  // Burst signals
  // ========================================================================

  class trk_emitter;
    logic [47:0] epoch;
    int          delay;
    logic [23:0] doppler;
    real         amplitude;
    int          intervals;
    bit          started;
    int          start_index;
    logic [23:0] phase;

    function int length();
      return PAYLOAD_GAP + delay + DUMP * intervals + 8;
    endfunction
  endclass

  class trk_signal;
    trk_emitter emitters[$];
    trk_random  random;
    real        noise;
    bit         silent;

    function new(trk_random random);
      this.random = random;
      noise       = 1.0;
      silent      = 0;
    endfunction

    function trk_emitter add(logic [47:0] epoch, int delay, logic [23:0] doppler,
                             real amplitude, int intervals);
      trk_emitter e = new();
      e.epoch     = epoch;
      e.delay     = delay;
      e.doppler   = doppler;
      e.amplitude = amplitude;
      e.intervals = intervals;
      e.started   = 0;
      e.phase     = '0;
      emitters.push_back(e);
      return e;
    endfunction

    function void clear();
      emitters.delete();
    endfunction

    // Next sample as {I, Q}: the burst starts at the first sample whose time
    // reaches its epoch, which is where the block starts it when it is idle.
    function logic [7:0] next(int index, logic [47:0] stamp);
      real value_i;
      real value_q;
      int  level_i;
      int  level_q;

      if (silent) return 8'h00;
      value_i = noise * random.gauss();
      value_q = noise * random.gauss();

      for (int k = emitters.size() - 1; k >= 0; k--) begin
        trk_emitter e = emitters[k];
        logic signed [47:0] d;
        int  n;
        int  m;
        int  chip;
        real angle;

        d = stamp - e.epoch;
        if (!e.started) begin
          if (d < 0) continue;
          e.started     = 1;
          e.start_index = index;
        end
        n = index - e.start_index;
        if (n >= e.length()) begin
          emitters.delete(k);
          continue;
        end

        m    = n - e.delay;
        chip = 0;
        if (m >= 0 && m < PREAMBLE) chip = code_chip(m >> 1) ? -1 : 1;
        m = n - PAYLOAD_GAP - e.delay;
        if (m >= 0 && m < DUMP * e.intervals) chip = code_chip(m >> 1) ? -1 : 1;

        angle   = 2.0 * 3.14159265358979 * real'(e.phase) / 16777216.0;
        value_i += e.amplitude * chip * $cos(angle);
        value_q += e.amplitude * chip * $sin(angle);
        e.phase = e.phase + e.doppler;
      end

      level_i = $rtoi(value_i + (value_i < 0 ? -0.5 : 0.5));
      level_q = $rtoi(value_q + (value_q < 0 ? -0.5 : 0.5));
      level_i = level_i > 7 ? 7 : (level_i < -8 ? -8 : level_i);
      level_q = level_q > 7 ? 7 : (level_q < -8 ? -8 : level_q);
      return {4'(level_i), 4'(level_q)};
    endfunction
  endclass

endpackage
