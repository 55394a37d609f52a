// ============================================================================
// warp.sv
// Lens warp from tile samples to the output stream
// ============================================================================

module warp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_gate_test,

  input  logic             run,
  input  logic             window_taken,
  input  logic [15:0]      lens_cu,
  input  logic [15:0]      lens_cv,
  input  logic [23:0]      lens_k0,
  input  logic [23:0]      lens_k1,
  input  logic [23:0]      lens_k2,
  input  logic [29:0]      border_color,

  output logic             frame_start,
  output logic             frame_done,
  output logic             frame_busy,
  output logic [6:0]       base_row,

  output logic             lookup_valid,
  output logic             lookup_inside,
  output logic             lookup_row_end,
  output logic [7:0]       lookup_column,
  output logic [7:0]       lookup_row,
  output logic             read_allow,
  input  logic             lookup_done,
  input  logic [3:0][29:0] bank_sample,

  output logic             out_valid,
  output logic             out_sof,
  output logic             out_eol,
  output logic [29:0]      out_data,
  input  logic             out_ready
);

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic last_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy  <= 1'b0;
      frame_start <= 1'b0;
      frame_done  <= 1'b0;
    end else begin
      frame_start <= !frame_busy & run;
      frame_done  <= last_sent;
      if (!frame_busy & run) begin
        frame_busy <= 1'b1;
      end else if (last_sent) begin
        frame_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Source point and tag stage
  // ==========================================================================

  logic       lookup_sof;
  logic       lookup_last;
  logic [7:0] lookup_column_fraction;
  logic [7:0] lookup_row_fraction;
  logic       first_row_found;
  logic [4:0] first_row_tile;

  warp_source u_source (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .clock_gate_test        (clock_gate_test),
    .frame_start            (frame_start),
    .window_taken           (window_taken),
    .lens_cu                (lens_cu),
    .lens_cv                (lens_cv),
    .lens_k0                (lens_k0),
    .lens_k1                (lens_k1),
    .lens_k2                (lens_k2),
    .lookup_valid           (lookup_valid),
    .lookup_inside          (lookup_inside),
    .lookup_sof             (lookup_sof),
    .lookup_row_end         (lookup_row_end),
    .lookup_last            (lookup_last),
    .lookup_column          (lookup_column),
    .lookup_row             (lookup_row),
    .lookup_column_fraction (lookup_column_fraction),
    .lookup_row_fraction    (lookup_row_fraction),
    .lookup_done            (lookup_done),
    .first_row_found        (first_row_found),
    .first_row_tile         (first_row_tile)
  );

  // ==========================================================================
  // Bilinear blend
  // ==========================================================================

  logic        pixel_valid;
  logic        pixel_sof;
  logic        pixel_row_end;
  logic        pixel_last;
  logic [29:0] pixel_data;

  warp_interpolate u_interpolate (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .clock_gate_test       (clock_gate_test),
    .issue                 (lookup_done),
    .issue_window          (lookup_valid & read_allow),
    .issue_inside          (lookup_inside),
    .issue_sof             (lookup_sof),
    .issue_row_end         (lookup_row_end),
    .issue_last            (lookup_last),
    .issue_column_parity   (lookup_column[0]),
    .issue_row_parity      (lookup_row[0]),
    .issue_column_fraction (lookup_column_fraction),
    .issue_row_fraction    (lookup_row_fraction),
    .bank_sample           (bank_sample),
    .border_color          (border_color),
    .pixel_valid           (pixel_valid),
    .pixel_sof             (pixel_sof),
    .pixel_row_end         (pixel_row_end),
    .pixel_last            (pixel_last),
    .pixel_data            (pixel_data)
  );

  // ==========================================================================
  // Output port
  // ==========================================================================

  warp_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .clock_gate_test (clock_gate_test),
    .issue           (lookup_done),
    .read_allow      (read_allow),
    .pixel_valid     (pixel_valid),
    .pixel_sof       (pixel_sof),
    .pixel_row_end   (pixel_row_end),
    .pixel_last      (pixel_last),
    .pixel_data      (pixel_data),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_eol         (out_eol),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .last_sent       (last_sent)
  );

  // ==========================================================================
  // Held span
  // ==========================================================================

  // lo(ty) = clamp((16 ty - 40) div 7, 0, 63)
  function automatic logic [31:0][5:0] lowest_lattice_rows ();
    logic [31:0][5:0] table_rows;
    for (int ty = 0; ty < 32; ty++) begin
      int row;
      row = 16 * ty - 40;
      if (row < 0) begin
        row = 0;
      end
      row = row / 7;
      if (row > 63) begin
        row = 63;
      end
      table_rows[ty] = 6'(row);
    end
    return table_rows;
  endfunction

  localparam logic [31:0][5:0] LOWEST_ROW = lowest_lattice_rows();

  logic       row_used;
  logic [4:0] row_lowest_tile;
  logic       used_now;
  logic [4:0] lowest_now;
  logic [5:0] lowest_row_now;
  logic [5:0] base_lattice_row;

  assign used_now       = row_used | lookup_inside;
  assign lowest_now     = (!row_used | (lookup_inside & (lookup_row[7:3] < row_lowest_tile)))
                        ? lookup_row[7:3] : row_lowest_tile;
  assign lowest_row_now = LOWEST_ROW[lowest_now];

  // Lattice rows are below 64, so the top bit of base_row is a constant zero.
  assign base_row = {1'b0, base_lattice_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_used         <= 1'b0;
      row_lowest_tile  <= '0;
      base_lattice_row <= '0;
    end else begin
      if (lookup_done & lookup_row_end) begin
        row_used <= 1'b0;
        if (used_now & (lowest_row_now > base_lattice_row)) begin
          base_lattice_row <= lowest_row_now;
        end
      end else if (lookup_done & lookup_inside) begin
        row_used        <= 1'b1;
        row_lowest_tile <= lowest_now;
      end
      if (frame_done) begin
        base_lattice_row <= '0;
      end else if (first_row_found) begin
        base_lattice_row <= LOWEST_ROW[first_row_tile];
      end
    end
  end

endmodule
