// Lakeshore-GRD reference model: tables, subgrid, drain and core counters
package gridder_model;

  import gridder_pkg::*;

  // table mirrors, filled from the bus writes that the testbench makes
  bit [127:0] kernel [PHASES];
  bit [31:0]  weight [CHANNELS];

  // subgrid of every term, one 32-bit part each
  bit [31:0] grid_real [TERMS][GRID][GRID];
  bit [31:0] grid_imag [TERMS][GRID][GRID];

  // core counters, modulo 2^32
  bit [31:0] dropped;
  bit [31:0] visibilities;

  typedef bit [255:0] beat_t;

  // record fields
  function automatic longint field_signed(bit [71:0] record, int lsb, int width);
    bit [71:0] shifted;
    longint value;
    shifted = record >> lsb;
    value = longint'(shifted[15:0]) & ((64'sd1 <<< width) - 1);
    if (value >= (64'sd1 <<< (width - 1))) begin
      value = value - (64'sd1 <<< width);
    end
    return value;
  endfunction

  function automatic int unsigned field(bit [71:0] record, int lsb);
    bit [71:0] shifted;
    shifted = record >> lsb;
    return int'(shifted[7:0]);
  endfunction

  function automatic longint tap(bit [127:0] entry, int i);
    return longint'(signed'(entry[16*i +: 16]));
  endfunction

  function automatic bit in_grid(longint position);
    return position >= 0 && position < GRID;
  endfunction

  // taps of a footprint that fall outside the subgrid
  function automatic int unsigned dropped_taps(bit [71:0] record);
    longint u_origin;
    longint v_origin;
    int columns;
    int rows;
    u_origin = field_signed(record, U_ORIGIN_LSB, 8);
    v_origin = field_signed(record, V_ORIGIN_LSB, 8);
    columns = 0;
    rows = 0;
    for (int i = 0; i < TAPS; i++) begin
      if (in_grid(u_origin + i)) columns++;
      if (in_grid(v_origin + i)) rows++;
    end
    return TAPS * TAPS - columns * rows;
  endfunction

  // Taylor weight T_t of a channel, before the shift by 15
  function automatic longint taylor_weight(bit [31:0] entry, int t);
    longint w1;
    longint w2;
    w1 = longint'(signed'(entry[15:0]));
    w2 = longint'(signed'(entry[31:16]));
    case (t)
      0:       return 64'sd32768;
      1:       return w1;
      2:       return w2;
      default: return (w1 * w2) >>> TAYLOR_SHIFT;
    endcase
  endfunction

  // one visibility into the subgrid and the counters
  function automatic void grid_visibility(bit [71:0] record);
    longint sample [2];
    longint u_origin;
    longint v_origin;
    bit [127:0] cu;
    bit [127:0] cv;
    bit [31:0] channel_weight;
    longint taylor;
    longint product [2];
    longint addend [2];
    longint row;
    longint column;

    sample[0] = field_signed(record, REAL_LSB, 16);
    sample[1] = field_signed(record, IMAG_LSB, 16);
    u_origin = field_signed(record, U_ORIGIN_LSB, 8);
    v_origin = field_signed(record, V_ORIGIN_LSB, 8);
    channel_weight = weight[field(record, CHANNEL_LSB)];
    cu = kernel[field(record, U_PHASE_LSB)];
    cv = kernel[field(record, V_PHASE_LSB)];

    for (int t = 0; t < TERMS; t++) begin
      taylor = taylor_weight(channel_weight, t);
      for (int j = 0; j < TAPS; j++) begin
        row = v_origin + j;
        for (int part = 0; part < 2; part++) begin
          product[part] = (((sample[part] * taylor) >>> TAYLOR_SHIFT) * tap(cv, j)) >>> ROW_SHIFT;
        end
        for (int i = 0; i < TAPS; i++) begin
          column = u_origin + i;
          if (in_grid(row) && in_grid(column)) begin
            for (int part = 0; part < 2; part++) begin
              addend[part] = (product[part] * tap(cu, i)) >>> TAP_SHIFT;
            end
            grid_real[t][row][column] += 32'(addend[0]);
            grid_imag[t][row][column] += 32'(addend[1]);
          end
        end
      end
    end

    dropped += dropped_taps(record);
    visibilities += 1;
  endfunction

  function automatic void clear_grid();
    for (int t = 0; t < TERMS; t++) begin
      for (int r = 0; r < GRID; r++) begin
        for (int u = 0; u < GRID; u++) begin
          grid_real[t][r][u] = '0;
          grid_imag[t][r][u] = '0;
        end
      end
    end
  endfunction

  function automatic void reset_counters();
    dropped = '0;
    visibilities = '0;
  endfunction

  // beat b: term b/256, row (b/8) mod 32, columns 4*(b mod 8) + 0..3
  function automatic beat_t drain_beat(int b);
    beat_t beat;
    int t;
    int r;
    int m;
    t = b / (GRID * 8);
    r = (b / 8) % GRID;
    m = b % 8;
    for (int q = 0; q < 4; q++) begin
      beat[64*q +: 64] = {grid_imag[t][r][4*m + q], grid_real[t][r][4*m + q]};
    end
    return beat;
  endfunction

  // the packet of the subgrid, which leaves the grid cleared
  function automatic void drain(output beat_t beats [DRAIN_BEATS]);
    for (int b = 0; b < DRAIN_BEATS; b++) begin
      beats[b] = drain_beat(b);
    end
    clear_grid();
  endfunction

endpackage
