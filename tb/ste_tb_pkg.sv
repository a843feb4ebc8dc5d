// Stimulus and bookkeeping for the top-level bench
package ste_tb_pkg;

  import ste_pkg::*;
  import ste_model_pkg::*;

  // xorshift64*, so every simulator draws the same frames for a seed
  class ste_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'hD1B54A32D192ED03;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned draw;
      draw = next64() >> 33;
      return low + int'(draw % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // frames

  function automatic ste_frame uniform_frame(int height, int width, ste_random rng);
    ste_frame frame;
    frame = new(height, width);
    foreach (frame.sample[index]) begin
      frame.sample[index] = byte'(rng.range(0, 255));
    end
    return frame;
  endfunction

  function automatic ste_frame flat_frame(int height, int width, int value);
    ste_frame frame;
    frame = new(height, width);
    foreach (frame.sample[index]) begin
      frame.sample[index] = byte'(value);
    end
    return frame;
  endfunction

  // white noise summed over 2x2 and stretched: a fine speckle
  function automatic ste_frame speckle_frame(int height, int width, ste_random rng);
    ste_frame frame;
    ste_frame noise;
    int sum;
    frame = new(height, width);
    noise = uniform_frame(height + 1, width + 1, rng);
    for (int z = 0; z < height; z++) begin
      for (int x = 0; x < width; x++) begin
        sum = noise.at(z, x) + noise.at(z + 1, x) + noise.at(z, x + 1) + noise.at(z + 1, x + 1);
        frame.set(z, x, 128 + (sum - 510) / 2);
      end
    end
    return frame;
  endfunction

  // smooth motion in 1/64 sample: an offset and a strain in 1/1024 about a center
  class ste_motion;
    int offset_z;
    int offset_x;
    int strain_z;
    int strain_x;
    int center_z;
    int center_x;

    function new(int offset_z, int offset_x, int strain_z, int strain_x, int center_z,
                 int center_x);
      this.offset_z = offset_z;
      this.offset_x = offset_x;
      this.strain_z = strain_z;
      this.strain_x = strain_x;
      this.center_z = center_z;
      this.center_x = center_x;
    endfunction

    function int axial(int z, int x);
      return offset_z + (strain_z * (z - center_z)) / 1024;
    endfunction

    function int lateral(int z, int x);
      return offset_x + (strain_x * (x - center_x)) / 1024;
    endfunction
  endclass

  // bilinear sample at (z, x) in 1/64 sample
  function automatic int sample_between(ste_frame frame, int z64, int x64);
    int zi;
    int xi;
    int fz;
    int fx;
    int value;
    zi = z64 >>> 6;
    xi = x64 >>> 6;
    fz = z64 & 63;
    fx = x64 & 63;
    value = (64 - fz) * (64 - fx) * frame.at(zi, xi) + fz * (64 - fx) * frame.at(zi + 1, xi) +
            (64 - fz) * fx * frame.at(zi, xi + 1) + fz * fx * frame.at(zi + 1, xi + 1);
    return (value + 2048) >>> 12;
  endfunction

  // the next frame: content moved by the motion field, plus noise of +-noise
  function automatic ste_frame moved_frame(ste_frame previous, ste_motion motion, int noise,
                                           ste_random rng);
    ste_frame frame;
    int value;
    frame = new(previous.height, previous.width);
    for (int z = 0; z < previous.height; z++) begin
      for (int x = 0; x < previous.width; x++) begin
        value = sample_between(previous, 64 * z - motion.axial(z, x), 64 * x - motion.lateral(z, x));
        if (noise > 0) begin
          value += rng.range(-noise, noise);
        end
        frame.set(z, x, value);
      end
    end
    return frame;
  endfunction

  // copies a lateral band [x_low, x_high) of source into target, moved by whole samples
  function automatic void copy_band(ste_frame target, ste_frame source, int x_low, int x_high,
                                    int shift_z, int shift_x);
    for (int z = 0; z < target.height; z++) begin
      for (int x = x_low; x < x_high; x++) begin
        target.set(z, x, source.at(z - shift_z, x - shift_x));
      end
    end
  endfunction

  function automatic void fill_band(ste_frame target, int x_low, int x_high, int value);
    for (int z = 0; z < target.height; z++) begin
      for (int x = x_low; x < x_high; x++) begin
        target.set(z, x, value);
      end
    end
  endfunction

  // one packet on the input stream
  class ste_packet;
    logic [63:0] data[$];
    bit last[$];
    logic [1:0] user[$];
    string label;

    // idle cycles after the packet, and rst_n a number of cycles after one of its beats
    int idle_after;
    int reset_after;
    int reset_delay;

    function new(string label);
      this.label = label;
      idle_after = 0;
      reset_after = -1;
      reset_delay = 0;
    endfunction

    function void add(logic [63:0] beat, bit is_last, logic [1:0] beat_user);
      data.push_back(beat);
      last.push_back(is_last);
      user.push_back(beat_user);
    endfunction

    function int length();
      return data.size();
    endfunction
  endclass

  function automatic ste_packet config_packet(int address[$], logic [31:0] value[$],
                                              ste_random rng, bit junk_high);
    ste_packet packet;
    logic [63:0] beat;
    packet = new("configuration");
    foreach (address[index]) begin
      beat = config_beat(address[index], value[index]);
      if (junk_high) begin
        beat[63:48] = 16'(rng.range(0, 65535));
      end
      packet.add(beat, index == address.size() - 1,
                 {index == 0, (index == 0 || !junk_high) ? 1'b1 : rng.chance(50)});
    end
    return packet;
  endfunction

  function automatic ste_packet tile_packet(logic [31:0] word, ste_frame previous,
                                            ste_frame current);
    ste_packet packet;
    logic [63:0] beats[$];
    packet = new($sformatf("tile %08h", word));
    tile_beats(word, previous, current, beats);
    foreach (beats[index]) begin
      packet.add(beats[index], index == beats.size() - 1, {index == 0, 1'b0});
    end
    return packet;
  endfunction

  // a request that the source has still to answer
  class ste_answer;
    logic [31:0] word;
    ste_frame previous;
    ste_frame current;
    longint due;
  endclass

  // a frame as the bench follows it
  class ste_tb_frame;
    int number;
    ste_frame_result result;
    ste_frame previous;
    ste_frame current;
    bit kernel_asked[POINTS];
    bit search_asked[POINTS];
    int asked_point;
    logic [31:0] credits[$];
    bit requested;
    bit received[POINTS];
    int next_row[MAX_COLUMNS];
    int records;
    int gated;
    bit drops_fixed;
    int drops;
    int drops_low;
    longint first_result[PARTITIONS];
    longint record_cycle[$];

    function new(int number, ste_frame_result result, ste_frame previous, ste_frame current);
      this.number = number;
      this.result = result;
      this.previous = previous;
      this.current = current;
      requested = 1'b0;
      records = 0;
      gated = 0;
      drops_fixed = 1'b0;
      drops = 0;
      drops_low = 0;
      foreach (kernel_asked[index]) begin
        kernel_asked[index] = 1'b0;
        search_asked[index] = 1'b0;
        received[index] = 1'b0;
      end
      foreach (next_row[column]) begin
        next_row[column] = 0;
      end
      foreach (first_result[partition]) begin
        first_result[partition] = -1;
      end
      asked_point = -1;
    endfunction

    // marks the point whose kernel or search tile this word asks for, and keeps it in
    // asked_point (-1 for a tile asked for again); tags are left out
    function bit take_request(logic [31:0] word);
      logic [31:0] key;
      key = word & ~32'h00C0_0000;
      asked_point = -1;
      for (int index = 0; index < POINTS; index++) begin
        if (result.in_grid(index) && (index / MAX_ROWS) % PARTITIONS == int'(word[31:30])) begin
          if (!word[29] && !kernel_asked[index] && result.kernel_request(index, 0) == key) begin
            kernel_asked[index] = 1'b1;
            asked_point = index;
            return 1'b1;
          end
          if (word[29] && !search_asked[index] && result.search_request(index, 0) == key) begin
            search_asked[index] = 1'b1;
            asked_point = index;
            return 1'b1;
          end
        end
      end
      foreach (credits[index]) begin
        if (credits[index] == key) begin
          credits.delete(index);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int missing_requests();
      int count;
      count = 0;
      for (int index = 0; index < POINTS; index++) begin
        if (result.in_grid(index) && (!kernel_asked[index] || !search_asked[index])) begin
          count++;
        end
      end
      return count;
    endfunction

    function string expected_requests(int partition, int limit);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int index = 0; index < POINTS && shown < limit; index++) begin
        if (result.in_grid(index) && (index / MAX_ROWS) % PARTITIONS == partition) begin
          if (!kernel_asked[index]) begin
            text = {text, $sformatf(" p%0d:K%08h", index, result.kernel_request(index, 0))};
            shown++;
          end
          if (!search_asked[index]) begin
            text = {text, $sformatf(" p%0d:S%08h", index, result.search_request(index, 0))};
            shown++;
          end
        end
      end
      return text;
    endfunction
  endclass

endpackage
