// ARITHMETIC HELPERS

function automatic longint rs(longint x, int k);
  if (k <= 0)
    return x;
  return (x + (longint'(1) <<< (k - 1))) >>> k;
endfunction

function automatic longint sat16(longint x);
  if (x > 32767)
    return 32767;
  if (x < -32768)
    return -32768;
  return x;
endfunction

// fine time with the clamp flag in bit 16
function automatic int fine_time(longint a, longint b, longint dt_scale);
  longint q;
  if (a <= 0)
    return 32'h10000;
  q = (b * dt_scale) / a;
  if (q > 255)
    return 32'h10000 | 255;
  if (q < -255)
    return 32'h10000 | (-255 & 16'hffff);
  return int'(q) & 16'hffff;
endfunction

function automatic logic [63:0] pulse_record(longint amplitude, longint base_time, int fine, bit pair, bit second);
  logic [5:0]  flags;
  logic [39:0] time_field;
  longint      offset;
  offset = longint'(shortint'(fine[15:0]));
  time_field = 40'(base_time * 256 + offset);
  flags = {2'b00, fine[16], (amplitude == 32767 || amplitude == -32768), second, pair};
  return {2'b00, flags, 16'(amplitude), time_field};
endfunction

// PULSE SHAPE AND TEMPLATE

localparam real SHAPE_RISE = 3.0;

function automatic real pulse_shape(real tau);
  if (tau <= 0.0)
    return 0.0;
  return (tau / SHAPE_RISE) * $exp(1.0 - tau / SHAPE_RISE);
endfunction

function automatic real pulse_slope(real tau);
  if (tau <= 0.0)
    return 0.0;
  return (1.0 / SHAPE_RISE) * $exp(1.0 - tau / SHAPE_RISE) * (1.0 - tau / SHAPE_RISE);
endfunction

// one 32-bit template word per position, t in [31:16], d in [15:0]
task automatic make_template(input int pretrig, input int tshift, input int sign, output logic [31:0] words [256]);
  real t_raw [256];
  real d_raw [256];
  real t_sum;
  real d_sum;
  real t_scale;
  real d_scale;
  int  t_value;
  int  d_value;

  t_sum = 0.0;
  d_sum = 0.0;
  for (int j = 0; j < 256; j++) begin
    t_raw[j] = pulse_shape(real'(j - pretrig) + 1.5);
    d_raw[j] = -pulse_slope(real'(j - pretrig) + 1.5);
    t_sum += t_raw[j] * t_raw[j];
    d_sum += d_raw[j] * d_raw[j];
  end
  t_scale = $sqrt((2.0 ** tshift) / t_sum);
  d_scale = $sqrt((2.0 ** tshift) / d_sum);

  for (int j = 0; j < 256; j++) begin
    t_value = sign * $rtoi(t_raw[j] * t_scale + (t_raw[j] >= 0.0 ? 0.5 : -0.5));
    d_value = sign * $rtoi(d_raw[j] * d_scale + (d_raw[j] >= 0.0 ? 0.5 : -0.5));
    words[j] = {16'(t_value), 16'(d_value)};
  end
endtask

// NOISE

function automatic int noise_at(longint index, int seed, int span);
  logic [63:0] h;
  if (span == 0)
    return 0;
  h = 64'(index) * 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17);
  h = h ^ (h >> 29);
  h = h * 64'hBF58476D1CE4E5B9;
  h = h ^ (h >> 32);
  return int'(h % 64'(2 * span + 1)) - span;
endfunction

// ADC STREAM

class adc_stream;
  shortint sample [];
  int      frame_phase;

  function new(int length, int baseline, int seed, int noise_span, int frame_offset);
    sample = new[length];
    frame_phase = frame_offset;
    for (int k = 0; k < length; k++)
      sample[k] = shortint'(baseline + noise_at(k, seed, noise_span));
  endfunction

  function bit is_frame(longint k);
    return k >= frame_phase && ((k - frame_phase) % 64) == 0;
  endfunction

  // a pulse starting at fractional sample position start
  function void add_pulse(real start, real amplitude);
    int first;
    int value;
    first = $rtoi(start);
    for (int k = first; k < first + 80 && k < sample.size(); k++) begin
      if (k < 0)
        continue;
      value = sample[k] + $rtoi(amplitude * pulse_shape(real'(k) - start) + 0.5);
      sample[k] = shortint'(value);
    end
  endfunction

  function void shift_level(int from, int to, int delta);
    for (int k = from; k <= to && k < sample.size(); k++)
      if (k >= 0)
        sample[k] = shortint'(sample[k] + delta);
  endfunction

  function void flatten(int from, int to, int level);
    for (int k = from; k <= to && k < sample.size(); k++)
      if (k >= 0)
        sample[k] = shortint'(level);
  endfunction

  // past the end the last sample repeats
  function logic [11:0] value(longint k);
    int v;
    v = sample[(k < sample.size()) ? k : sample.size() - 1];
    if (v < 0)
      v = 0;
    if (v > 4095)
      v = 4095;
    return 12'(v);
  endfunction
endclass

// WINDOW RESULT

class fit_window;
  longint      trigger_index;                  // n
  longint      start_index;                    // S
  int          pretrig;
  int          sep_min;
  int          trig_thr;
  bit          fresh_short;                    // lost by the fresh-sample rule
  bit          complete;
  bit          aborted;
  bit          optional;                       // completion too close to a resync to call
  int          record_count;
  logic [63:0] records [2];
  bit          refit;
  longint      residual;                       // Q of the single-pulse fit
  int          separation;                     // s, 0 without a second peak
  longint      last_index;
  longint      seen_count;
  longint      last_release_cycle;
  longint      first_record_cycle;
  longint      last_record_cycle;
endclass

// LANE FUNCTION

class lane_model;
  // registers
  bit          trig_en = 0;
  int          bl_shift = 4;
  int          trig_thr = 100;
  int          pretrig = 16;
  longint      resid_thr = 64'hFFFFFFFF;
  int          tshift = 16;
  int          sep_min = 16;
  longint      dt_scale = 256;

  // template
  logic [31:0] template_word [256];
  bit          template_valid = 0;
  int          template_next = -1;
  longint      dropped_writes = 0;

  // stream state
  longint      baseline = 0;
  bit          first_sample = 1;
  longint      run_end = -1;
  bit          held = 0;
  bit          after_lost = 0;
  bit          last_lost = 0;
  longint      fresh_start = 0;
  int          y_ring [512];
  fit_window   open_window;
  fit_window   windows [$];
  longint      trigger_count = 0;

  function new();
    foreach (template_word[j])
      template_word[j] = 0;
    open_window = null;
  endfunction

  function void reset();
    trig_en = 0;
    bl_shift = 4;
    trig_thr = 100;
    pretrig = 16;
    resid_thr = 64'hFFFFFFFF;
    tshift = 16;
    sep_min = 16;
    dt_scale = 256;
    template_valid = 0;
    template_next = -1;
    dropped_writes = 0;
    baseline = 0;
    first_sample = 1;
    run_end = -1;
    held = 0;
    after_lost = 0;
    fresh_start = 0;
    open_window = null;
    windows.delete();
    trigger_count = 0;
  endfunction

  function void write_register(int address, logic [31:0] data);
    case (address)
      0: begin
        trig_en = data[0];
        bl_shift = data[7:4];
      end
      1: trig_thr = int'(signed'(data[12:0]));
      2: pretrig = data[7:0];
      3: resid_thr = longint'(data);
      4: tshift = data[4:0];
      5: sep_min = data[7:0];
      6: dt_scale = longint'(data[15:0]);
      default: ;
    endcase
  endfunction

  function void write_template(int index, logic [31:0] word, bit idle);
    if (!idle) begin
      dropped_writes++;
      return;
    end
    template_word[index] = word;
    if (index == 0) begin
      template_valid = 0;
      template_next = 1;
    end else if (index == template_next) begin
      template_next = (index == 255) ? -1 : index + 1;
      template_valid = (index == 255);
    end else begin
      template_valid = 0;
      template_next = -1;
    end
  endfunction

  // every window still open or waiting is abandoned, none counted lost
  function void resync(longint next_index);
    if (open_window != null && !open_window.complete)
      open_window.aborted = 1;
    open_window = null;
    foreach (windows[k])
      if (!windows[k].complete)
        windows[k].aborted = 1;
    run_end = -1;
    held = 0;
    after_lost = 0;
    first_sample = 1;
    fresh_start = next_index;
  endfunction

  function int shift_k();
    if (bl_shift < 2)
      return 2;
    if (bl_shift > 10)
      return 10;
    return bl_shift;
  endfunction

  function void push(longint index, logic [11:0] x);
    int        y;
    bit        frozen;
    bit        armed;
    fit_window win;
    int        p;

    if (first_sample) begin
      baseline = longint'(x) * 4096;
      y = 0;
      first_sample = 0;
      frozen = 1;
    end else begin
      y = int'(longint'(x) - ((baseline + 2048) >>> 12));
      frozen = (run_end >= index);
    end

    p = (pretrig > 128) ? 128 : pretrig;
    armed = !held || (after_lost && (index - fresh_start) >= p);
    if (run_end < index && !(trig_en && template_valid && y > trig_thr && armed)) begin
      after_lost = 0;
      if (!(y > trig_thr))
        held = 0;
    end else if (run_end == index) begin
      held = y > trig_thr;
      after_lost = last_lost;
    end
    if (run_end < index && trig_en && template_valid && y > trig_thr && armed) begin
      win = new;
      win.trigger_index = index;
      win.start_index = index - p;
      win.pretrig = p;
      win.sep_min = (sep_min == 0) ? 1 : sep_min;
      win.trig_thr = trig_thr;
      win.fresh_short = (index - fresh_start) < p;
      last_lost = win.fresh_short;
      win.last_index = index - p + 255;
      win.record_count = 0;
      win.seen_count = 0;
      win.last_release_cycle = -1;
      win.first_record_cycle = -1;
      win.last_record_cycle = -1;
      windows.push_back(win);
      open_window = win;
      run_end = win.last_index;
      trigger_count++;
      frozen = 1;
    end

    if (!frozen)
      baseline = baseline + ((longint'(x) * 4096 - baseline) >>> shift_k());

    y_ring[index & 511] = y;

    if (open_window != null && index == open_window.last_index) begin
      open_window.complete = 1;
      if (!open_window.fresh_short) begin
        fit(open_window);
        fresh_start = index + 1;
      end
      open_window = null;
    end
  endfunction

  function void fit(fit_window win);
    longint w [256];
    longint t_of [256];
    longint d_of [256];
    longint energy;
    longint c1, c2, c3, c4;
    longint a, b, q;
    int     p, sep, q1, q2, s, last1;
    longint m1, m2;
    bit     has2;
    longint o1, o2, o3, o4;
    longint r1, r2, r3, r4;
    longint a1, b1, a2, b2, n1, n2, n3, n4;
    int     f;

    p = win.pretrig;
    sep = win.sep_min;
    energy = 0;
    for (int i = 0; i < 256; i++) begin
      w[i] = y_ring[(win.start_index + i) & 511];
      energy += w[i] * w[i];
      t_of[i] = longint'(signed'(template_word[i][31:16]));
      d_of[i] = longint'(signed'(template_word[i][15:0]));
    end

    // peaks
    last1 = (p + sep - 1 > 255) ? 255 : p + sep - 1;
    q1 = p;
    m1 = w[p];
    for (int i = p; i <= last1; i++)
      if (w[i] > m1) begin
        m1 = w[i];
        q1 = i;
      end
    has2 = (p + sep) <= 255;
    q2 = 0;
    m2 = 0;
    if (has2) begin
      q2 = p + sep;
      m2 = w[p + sep];
      for (int i = p + sep; i <= 255; i++)
        if (w[i] > m2) begin
          m2 = w[i];
          q2 = i;
        end
    end
    s = has2 ? q2 - q1 : 0;
    win.separation = s;

    // pass 1
    c1 = 0;
    c2 = 0;
    c3 = 0;
    c4 = 0;
    for (int i = 0; i < 256; i++) begin
      c1 += w[i] * t_of[i];
      c2 += w[i] * d_of[i];
      if (i - s >= 0) begin
        c3 += w[i] * t_of[i - s];
        c4 += w[i] * d_of[i - s];
      end
    end
    a = sat16(rs(c1, tshift));
    b = sat16(rs(c2, tshift));
    q = energy - ((a * a + b * b) <<< tshift);
    win.residual = q;

    win.refit = has2 && (m2 > win.trig_thr) && (q > resid_thr);
    if (!win.refit) begin
      f = fine_time(a, b, dt_scale);
      win.records[0] = pulse_record(a, win.start_index + p, f, 0, 0);
      win.record_count = 1;
      return;
    end

    // pass 2
    o1 = 0;
    o2 = 0;
    o3 = 0;
    o4 = 0;
    for (int i = s; i < 256; i++) begin
      o1 += t_of[i] * t_of[i - s];
      o2 += t_of[i] * d_of[i - s];
      o3 += d_of[i] * t_of[i - s];
      o4 += d_of[i] * d_of[i - s];
    end
    if (tshift >= 15) begin
      r1 = sat16(rs(o1, tshift - 15));
      r2 = sat16(rs(o2, tshift - 15));
      r3 = sat16(rs(o3, tshift - 15));
      r4 = sat16(rs(o4, tshift - 15));
    end else begin
      r1 = sat16(o1 <<< (15 - tshift));
      r2 = sat16(o2 <<< (15 - tshift));
      r3 = sat16(o3 <<< (15 - tshift));
      r4 = sat16(o4 <<< (15 - tshift));
    end

    // two-pulse solve
    a1 = sat16(rs(c1, tshift));
    b1 = sat16(rs(c2, tshift));
    a2 = sat16(rs(c3, tshift));
    b2 = sat16(rs(c4, tshift));
    c1 = a1;
    c2 = b1;
    c3 = a2;
    c4 = b2;
    for (int step = 0; step < 3; step++) begin
      n1 = sat16(c1 - rs(a2 * r1 + b2 * r2, 15));
      n2 = sat16(c2 - rs(a2 * r3 + b2 * r4, 15));
      n3 = sat16(c3 - rs(a1 * r1 + b1 * r3, 15));
      n4 = sat16(c4 - rs(a1 * r2 + b1 * r4, 15));
      a1 = n1;
      b1 = n2;
      a2 = n3;
      b2 = n4;
    end
    win.records[0] = pulse_record(a1, win.start_index + p, fine_time(a1, b1, dt_scale), 1, 0);
    win.records[1] = pulse_record(a2, win.start_index + p + s, fine_time(a2, b2, dt_scale), 1, 1);
    win.record_count = 2;
  endfunction
endclass
