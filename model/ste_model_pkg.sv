// Erdre-STE reference model at the level of frames, points and records
package ste_model_pkg;

  import ste_pkg::*;

  // register map
  localparam int REG_GRID = 'h00;
  localparam int REG_ORIGIN = 'h01;
  localparam int REG_SPACING = 'h02;
  localparam int REG_QUALITY = 'h03;
  localparam int REG_SESSION = 'h04;
  localparam int REG_MODE = 'h05;
  localparam int REG_START = 'h10;

  localparam int KIND_KERNEL = 0;
  localparam int KIND_SEARCH = 1;
  localparam int POINTS = MAX_COLUMNS * MAX_ROWS;

  // integer arithmetic

  function automatic longint sign_extend(longint value, int width);
    longint mask;
    longint field;
    mask = (longint'(1) <<< width) - 1;
    field = value & mask;
    if (field >= (longint'(1) <<< (width - 1))) begin
      field = field - (longint'(1) <<< width);
    end
    return field;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // floor(value / 2^shift) for either sign
  function automatic longint shift_floor(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic int bit_length(longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  // squared NCC in Q2.14

  function automatic void norm16(longint unsigned value, output longint unsigned mantissa,
                                 output int exponent);
    int length;
    length = bit_length(value);
    exponent = (length > 16) ? length - 16 : 0;
    mantissa = value >> exponent;
  endfunction

  function automatic void top16(longint unsigned value, output longint unsigned mantissa,
                                output int exponent);
    int length;
    length = bit_length(value);
    exponent = length - 16;
    if (exponent >= 0) begin
      mantissa = value >> exponent;
    end else begin
      mantissa = value << (-exponent);
    end
  endfunction

  function automatic int squared_ncc(longint cov, longint vk, longint vs);
    longint unsigned ma;
    longint unsigned mk;
    longint unsigned ms;
    longint unsigned mn;
    longint unsigned md;
    longint unsigned numerator;
    longint unsigned denominator;
    longint unsigned ratio;
    longint unsigned result;
    int ea;
    int ek;
    int es;
    int fn;
    int fd;
    int exponent;
    int shift;

    // step 1: zero rule
    if (vk == 0 || vs == 0 || cov == 0) begin
      return 0;
    end

    // steps 2 to 4: mantissas
    norm16(longint'(magnitude(cov)), ma, ea);
    norm16(vk, mk, ek);
    norm16(vs, ms, es);
    numerator = ma * ma;
    denominator = mk * ms;
    top16(numerator, mn, fn);
    top16(denominator, md, fd);

    // steps 5 and 6: ratio and saturation
    exponent = fn - fd + 2 * ea - ek - es;
    ratio = (mn << 15) / md;
    if (exponent >= 2) begin
      result = 16384;
    end else begin
      shift = 1 - exponent;
      result = (shift >= 17) ? 0 : (ratio >> shift);
      if (result > 16384) begin
        result = 16384;
      end
    end

    // step 7: sign of the covariance
    return (cov > 0) ? int'(result) : -int'(result);
  endfunction

  // parabolic interpolation about the peak, bad on the border or for c <= 0
  function automatic void interpolate(bit border, longint peak, longint minus, longint plus,
                                      output int fraction, output bit good);
    longint curvature;
    longint difference;
    longint step;
    fraction = 0;
    good = 1'b0;
    if (border) begin
      return;
    end
    curvature = 2 * peak - minus - plus;
    if (curvature <= 0) begin
      return;
    end
    difference = plus - minus;
    step = (32 * magnitude(difference)) / curvature;
    fraction = (difference < 0) ? -int'(step) : int'(step);
    good = 1'b1;
  endfunction

  function automatic int lag_index(int axial_lag, int lateral_lag);
    return AXIAL_LAGS * (lateral_lag + 4) + (axial_lag + 12);
  endfunction

  // envelope frame, edge samples repeated outside

  class ste_frame;
    int height;
    int width;
    byte unsigned sample[];

    function new(int height, int width);
      this.height = height;
      this.width = width;
      sample = new[height * width];
      foreach (sample[index]) begin
        sample[index] = 0;
      end
    endfunction

    function int at(int z, int x);
      int zc;
      int xc;
      zc = (z < 0) ? 0 : ((z >= height) ? height - 1 : z);
      xc = (x < 0) ? 0 : ((x >= width) ? width - 1 : x);
      return int'(sample[zc * width + xc]);
    endfunction

    function void set(int z, int x, int value);
      if (z >= 0 && z < height && x >= 0 && x < width) begin
        sample[z * width + x] = byte'(clamp(value, 0, 255));
      end
    endfunction
  endclass

  // configuration registers

  typedef struct {
    int grid_columns;
    int grid_rows;
    int z0;
    int x0;
    int sz;
    int sx;
    int quality_min;
    int session;
    bit stress;
  } ste_config_t;

  function automatic ste_config_t config_reset();
    ste_config_t cfg;
    cfg.grid_columns = 0;
    cfg.grid_rows = 0;
    cfg.z0 = 0;
    cfg.x0 = 0;
    cfg.sz = 0;
    cfg.sx = 0;
    cfg.quality_min = 0;
    cfg.session = 0;
    cfg.stress = 1'b0;
    return cfg;
  endfunction

  function automatic bit known_address(int address);
    return (address >= REG_GRID && address <= REG_MODE) || address == REG_START;
  endfunction

  // applies one register write; returns 1 for START
  function automatic bit config_write(inout ste_config_t cfg, int address, logic [31:0] data);
    case (address)
      REG_GRID: begin
        cfg.grid_columns = int'(data[5:0]);
        cfg.grid_rows = int'(data[13:8]);
      end
      REG_ORIGIN: begin
        cfg.z0 = int'(sign_extend(longint'(data[11:0]), AXIAL_W));
        cfg.x0 = int'(sign_extend(longint'(data[25:16]), LATERAL_W));
      end
      REG_SPACING: begin
        cfg.sz = int'(data[7:0]);
        cfg.sx = int'(data[15:8]);
      end
      REG_QUALITY: cfg.quality_min = int'(data[9:0]);
      REG_SESSION: cfg.session = int'(data[2:0]);
      REG_MODE: cfg.stress = data[0];
      REG_START: return 1'b1;
      default: ;
    endcase
    return 1'b0;
  endfunction

  function automatic int columns_of(ste_config_t cfg);
    return (cfg.grid_columns > MAX_COLUMNS) ? MAX_COLUMNS : cfg.grid_columns;
  endfunction

  function automatic int rows_of(ste_config_t cfg);
    return (cfg.grid_rows > MAX_ROWS) ? MAX_ROWS : cfg.grid_rows;
  endfunction

  function automatic bit same_geometry(ste_config_t a, ste_config_t b);
    return columns_of(a) == columns_of(b) && rows_of(a) == rows_of(b) && a.z0 == b.z0 &&
           a.x0 == b.x0 && a.sz == b.sz && a.sx == b.sx;
  endfunction

  function automatic int axial_position(ste_config_t cfg, int row);
    return int'(sign_extend(longint'(cfg.z0 + row * cfg.sz), AXIAL_W));
  endfunction

  function automatic int lateral_position(ste_config_t cfg, int column);
    return int'(sign_extend(longint'(cfg.x0 + column * cfg.sx), LATERAL_W));
  endfunction

  // words on the ports

  function automatic logic [31:0] request_word(int partition, int kind, int session, int frame,
                                               int tag, int axial, int lateral);
    logic [31:0] word;
    word[31:30] = 2'(partition);
    word[29] = 1'(kind);
    word[28:26] = 3'(session);
    word[25:24] = 2'(frame);
    word[23:22] = 2'(tag);
    word[21:10] = 12'(axial);
    word[9:0] = 10'(lateral);
    return word;
  endfunction

  function automatic logic [63:0] record_word(int point, int dz, int dx, int quality);
    logic [63:0] word;
    word = '0;
    word[41:32] = 10'(point);
    word[31:20] = 12'(dz);
    word[19:10] = 10'(dx);
    word[9:0] = 10'(quality);
    return word;
  endfunction

  function automatic logic [63:0] status_word(int frames, int dropped, int records, int gated);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'd1;
    word[58:48] = 11'(gated);
    word[47:32] = 16'(frames);
    word[31:16] = 16'(dropped);
    word[10:0] = 11'(records);
    return word;
  endfunction

  function automatic logic [63:0] config_beat(int address, logic [31:0] data);
    logic [63:0] beat;
    beat = '0;
    beat[47:32] = 16'(address);
    beat[31:0] = data;
    return beat;
  endfunction

  // the packet that answers a request: header, then the tile of the frame its kind names
  function automatic void tile_beats(logic [31:0] word, ste_frame previous, ste_frame current,
                                     output logic [63:0] beats[$]);
    int axial;
    int lateral;
    logic [63:0] beat;
    axial = int'(sign_extend(longint'(word[21:10]), AXIAL_W));
    lateral = int'(sign_extend(longint'(word[9:0]), LATERAL_W));
    beats.delete();
    beats.push_back({32'h0, word});
    if (word[29] == 1'b0) begin
      for (int v = 0; v < KERNEL_SIZE; v++) begin
        for (int u = 0; u < KERNEL_SIZE; u++) begin
          beat[8*u+:8] = 8'(previous.at(axial + u, lateral + v));
        end
        beats.push_back(beat);
      end
    end else begin
      for (int t = 0; t < SEARCH_BEATS; t++) begin
        for (int n = 0; n < 8; n++) begin
          beat[8*n+:8] = 8'(current.at(axial + 8 * (t % 4) + n, lateral + t / 4));
        end
        beats.push_back(beat);
      end
    end
  endfunction

  // one point: correlation, peak, interpolation, raw result

  typedef struct {
    int column;
    int row;
    int index;
    int kernel_z;
    int kernel_x;
    int search_z;
    int search_x;
    int oz;
    int ox;
    longint vk;
    int ip;
    int jp;
    int rp;
    int fz;
    int fx;
    int quality;
    int raw_dz;
    int raw_dx;
    int qe;
    int dz;
    int dx;
  } ste_point_t;

  // r2 of every lag by lag_index, and vk as the result
  function automatic longint correlation_map(ste_frame previous, ste_frame current, int kernel_z,
                                             int kernel_x, int search_z, int search_x,
                                             output int r2[LAGS]);
    longint kernel[KERNEL_SIZE][KERNEL_SIZE];
    longint search[TILE_AXIAL][TILE_LATERAL];
    longint sk;
    longint qk;
    longint vk;
    longint lane;
    longint window;
    longint squares;
    longint sample;
    longint cov;
    longint vs;

    // tiles
    sk = 0;
    qk = 0;
    for (int u = 0; u < KERNEL_SIZE; u++) begin
      for (int v = 0; v < KERNEL_SIZE; v++) begin
        kernel[u][v] = previous.at(kernel_z + u, kernel_x + v);
        sk += kernel[u][v];
        qk += kernel[u][v] * kernel[u][v];
      end
    end
    for (int a = 0; a < TILE_AXIAL; a++) begin
      for (int b = 0; b < TILE_LATERAL; b++) begin
        search[a][b] = current.at(search_z + a, search_x + b);
      end
    end
    vk = 64 * qk - sk * sk;

    // lane sums and window sums of every lag
    for (int j = -4; j <= 4; j++) begin
      for (int i = -12; i <= 12; i++) begin
        lane = 0;
        window = 0;
        squares = 0;
        for (int u = 0; u < KERNEL_SIZE; u++) begin
          for (int v = 0; v < KERNEL_SIZE; v++) begin
            sample = search[i+12+u][j+4+v];
            lane += kernel[u][v] * sample;
            window += sample;
            squares += sample * sample;
          end
        end
        cov = 64 * lane - sk * window;
        vs = 64 * squares - window * window;
        r2[lag_index(i, j)] = squared_ncc(cov, vk, vs);
      end
    end
    return vk;
  endfunction

  // peak with the lowest lag on a tie, interpolation and quality
  function automatic void peak_and_interpolation(input int r2[LAGS], input longint vk,
                                                 inout ste_point_t point);
    int best;
    bit good_z;
    bit good_x;
    best = 0;
    for (int lag = 1; lag < LAGS; lag++) begin
      if (r2[lag] > r2[best]) begin
        best = lag;
      end
    end
    point.jp = best / AXIAL_LAGS - 4;
    point.ip = best % AXIAL_LAGS - 12;
    point.rp = r2[best];
    point.vk = vk;

    if (point.ip == -12 || point.ip == 12) begin
      interpolate(1'b1, 0, 0, 0, point.fz, good_z);
    end else begin
      interpolate(1'b0, point.rp, r2[lag_index(point.ip - 1, point.jp)],
                  r2[lag_index(point.ip + 1, point.jp)], point.fz, good_z);
    end
    if (point.jp == -4 || point.jp == 4) begin
      interpolate(1'b1, 0, 0, 0, point.fx, good_x);
    end else begin
      interpolate(1'b0, point.rp, r2[lag_index(point.ip, point.jp - 1)],
                  r2[lag_index(point.ip, point.jp + 1)], point.fx, good_x);
    end

    if (point.rp > 0 && good_z && good_x && vk > 0) begin
      point.quality = (point.rp >> 4 > 1023) ? 1023 : point.rp >> 4;
    end else begin
      point.quality = 0;
    end
    point.raw_dz = int'(clamp(64 * (point.oz + point.ip) + point.fz, -2048, 2047));
    point.raw_dx = int'(clamp(64 * (point.ox + point.jp) + point.fx, -512, 511));
  endfunction

  // neighbour estimate and blend

  function automatic int neighbour_blend(bit have_above, int above, bit have_previous,
                                         int previous);
    if (have_above && have_previous) begin
      return int'(shift_floor(longint'(above) + longint'(previous), 1));
    end
    if (have_above) begin
      return above;
    end
    if (have_previous) begin
      return previous;
    end
    return 0;
  endfunction

  // without a neighbour the raw value is taken as it is
  function automatic int blend(int qe, int raw, bit have_neighbour, int neighbour);
    if (!have_neighbour) begin
      return (qe > 0) ? raw : 0;
    end
    return int'(shift_floor(longint'(qe) * raw + longint'(1024 - qe) * neighbour + 512, 10));
  endfunction

  function automatic int center_offset(int predicted);
    return int'(shift_floor(longint'(predicted) + 32, 6));
  endfunction

  // store half words {dz, dx, quality}
  function automatic logic [31:0] store_word(int dz, int dx, int quality);
    return {12'(dz), 10'(dx), 10'(quality)};
  endfunction

  function automatic int store_dz(logic [31:0] word);
    return int'(sign_extend(longint'(word[31:20]), DZ_W));
  endfunction

  function automatic int store_dx(logic [31:0] word);
    return int'(sign_extend(longint'(word[19:10]), DX_W));
  endfunction

  // one frame of the engine

  class ste_frame_result;
    ste_config_t cfg;
    int number;
    int columns;
    int rows;
    bit previous_valid;
    ste_point_t point[POINTS];
    logic [31:0] store[POINTS];

    function int count();
      return columns * rows;
    endfunction

    function bit in_grid(int index);
      return (index / MAX_ROWS) < columns && (index % MAX_ROWS) < rows;
    endfunction

    // records whose gated quality qe is 0
    function int gated();
      int total;
      total = 0;
      for (int index = 0; index < POINTS; index++) begin
        if (in_grid(index) && point[index].qe == 0) begin
          total++;
        end
      end
      return total;
    endfunction

    function logic [63:0] record(int index);
      return record_word(index, point[index].dz, point[index].dx, point[index].qe);
    endfunction

    function logic [31:0] kernel_request(int index, int tag);
      return request_word(point[index].column % PARTITIONS, KIND_KERNEL, cfg.session, number, tag,
                          point[index].kernel_z, point[index].kernel_x);
    endfunction

    function logic [31:0] search_request(int index, int tag);
      return request_word(point[index].column % PARTITIONS, KIND_SEARCH, cfg.session, number, tag,
                          point[index].search_z, point[index].search_x);
    endfunction
  endclass

  class ste_engine_model;
    bit has_last;
    int frames;
    ste_config_t last_cfg;
    logic [31:0] last_store[POINTS];

    function new();
      reset();
    endfunction

    // rst_n clears the previous-valid flag and the frame number; the store contents stay
    function void reset();
      has_last = 1'b0;
      frames = 0;
      last_cfg = config_reset();
    endfunction

    // the frame that a START runs with these active registers. The swap is taken at once,
    // because frames follow one another and a reset calls reset().
    function ste_frame_result run(ste_config_t cfg, ste_frame previous, ste_frame current);
      ste_frame_result result;
      int r2[LAGS];
      longint vk;
      int index;
      int above_dz;
      int above_dx;
      int previous_dz;
      int previous_dx;
      int neighbour;

      result = new();
      result.cfg = cfg;
      result.number = frames % 65536;
      frames++;
      result.columns = columns_of(cfg);
      result.rows = rows_of(cfg);
      result.previous_valid = has_last && same_geometry(cfg, last_cfg);
      foreach (result.store[slot]) begin
        result.store[slot] = last_store[slot];
      end

      for (int c = 0; c < result.columns; c++) begin
        above_dz = 0;
        above_dx = 0;
        for (int r = 0; r < result.rows; r++) begin
          ste_point_t point;
          index = MAX_ROWS * c + r;
          point.column = c;
          point.row = r;
          point.index = index;
          previous_dz = store_dz(last_store[index]);
          previous_dx = store_dx(last_store[index]);

          // search center from the neighbour estimate
          point.oz = center_offset(neighbour_blend(r > 0, above_dz, result.previous_valid,
                                                   previous_dz));
          point.ox = center_offset(neighbour_blend(r > 0, above_dx, result.previous_valid,
                                                   previous_dx));
          point.kernel_z = axial_position(cfg, r);
          point.kernel_x = lateral_position(cfg, c);
          point.search_z = int'(sign_extend(longint'(point.kernel_z + point.oz - 12), AXIAL_W));
          point.search_x = int'(sign_extend(longint'(point.kernel_x + point.ox - 4), LATERAL_W));

          // correlation and raw result
          vk = correlation_map(previous, current, point.kernel_z, point.kernel_x,
                               point.search_z, point.search_x, r2);
          peak_and_interpolation(r2, vk, point);

          // regularization
          point.qe = (point.quality >= cfg.quality_min) ? point.quality : 0;
          neighbour = neighbour_blend(r > 0, above_dz, result.previous_valid, previous_dz);
          point.dz = blend(point.qe, point.raw_dz, r > 0 || result.previous_valid, neighbour);
          neighbour = neighbour_blend(r > 0, above_dx, result.previous_valid, previous_dx);
          point.dx = blend(point.qe, point.raw_dx, r > 0 || result.previous_valid, neighbour);
          above_dz = point.dz;
          above_dx = point.dx;

          result.point[index] = point;
          result.store[index] = store_word(point.dz, point.dx, point.qe);
        end
      end

      has_last = 1'b1;
      last_cfg = cfg;
      foreach (last_store[slot]) begin
        last_store[slot] = result.store[slot];
      end
      return result;
    endfunction
  endclass

  // input stream parser: register writes, tile matching and the drop count

  typedef enum {
    PACKET_NONE,
    PACKET_TILE,
    PACKET_CONFIG,
    PACKET_DROP
  } ste_packet_state_e;

  typedef enum {
    BEAT_NOTHING,
    BEAT_WRITE
  } ste_beat_event_e;

  class ste_parser_model;
    logic [31:0] outstanding[$];
    ste_packet_state_e state;
    logic [31:0] tile_word;
    int tile_beat;
    int dropped;

    // events of the last beat
    ste_beat_event_e beat_event;
    logic [31:0] ended_word[$];
    bit ended_good[$];
    int write_address;
    logic [31:0] write_data;

    function new();
      reset();
    endfunction

    function void reset();
      outstanding.delete();
      state = PACKET_NONE;
      tile_word = '0;
      tile_beat = 0;
      dropped = 0;
      clear_events();
    endfunction

    function void clear_events();
      beat_event = BEAT_NOTHING;
      ended_word.delete();
      ended_good.delete();
      write_address = 0;
      write_data = '0;
    endfunction

    function void count_drop();
      if (dropped < 65535) begin
        dropped++;
      end
    endfunction

    function void request(logic [31:0] word);
      outstanding.push_back(word);
    endfunction

    function int outstanding_of(int partition);
      int count;
      count = 0;
      foreach (outstanding[index]) begin
        if (outstanding[index][31:30] == 2'(partition)) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit find_outstanding(logic [31:0] word, output int position);
      foreach (outstanding[index]) begin
        if (outstanding[index] == word) begin
          position = index;
          return 1'b1;
        end
      end
      position = -1;
      return 1'b0;
    endfunction

    function void end_tile(bit good);
      int position;
      ended_word.push_back(tile_word);
      ended_good.push_back(good);
      if (!good) begin
        count_drop();
      end
      if (find_outstanding(tile_word, position)) begin
        outstanding.delete(position);
      end
    endfunction

    function int expected_last(logic [31:0] word);
      return (word[29] == 1'b0) ? KERNEL_BEATS : SEARCH_BEATS;
    endfunction

    // a write to none of the registers is counted like a dropped packet
    function void write_beat(logic [63:0] data);
      beat_event = BEAT_WRITE;
      write_address = int'(data[47:32]);
      write_data = data[31:0];
      if (!known_address(write_address)) begin
        count_drop();
      end
    endfunction

    // one accepted beat
    function void beat(logic [63:0] data, bit last, logic [1:0] user);
      int position;
      clear_events();

      // a first beat ends an open packet as if its tlast had come early
      if (user[1] && state != PACKET_NONE) begin
        if (state == PACKET_TILE) begin
          end_tile(1'b0);
        end
        state = PACKET_NONE;
      end

      case (state)
        PACKET_NONE: begin
          if (!user[1]) begin
            count_drop();
            state = last ? PACKET_NONE : PACKET_DROP;
          end else if (user[0]) begin
            write_beat(data);
            state = last ? PACKET_NONE : PACKET_CONFIG;
          end else if (find_outstanding(data[31:0], position) &&
                       outstanding[position][31:30] == data[31:30]) begin
            tile_word = data[31:0];
            tile_beat = 0;
            if (last) begin
              end_tile(1'b0);
              state = PACKET_NONE;
            end else begin
              state = PACKET_TILE;
            end
          end else begin
            count_drop();
            state = last ? PACKET_NONE : PACKET_DROP;
          end
        end
        PACKET_CONFIG: begin
          write_beat(data);
          state = last ? PACKET_NONE : PACKET_CONFIG;
        end
        PACKET_TILE: begin
          tile_beat++;
          if (tile_beat == expected_last(tile_word)) begin
            end_tile(last);
            state = last ? PACKET_NONE : PACKET_DROP;
          end else if (last) begin
            end_tile(1'b0);
            state = PACKET_NONE;
          end
        end
        PACKET_DROP: begin
          state = last ? PACKET_NONE : PACKET_DROP;
        end
        default: state = PACKET_NONE;
      endcase
    endfunction
  endclass

endpackage
