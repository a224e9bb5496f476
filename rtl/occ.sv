// On-chip clock controller for one functional clock.
// In functional mode the functional clock passes unbroken. In shift mode
// (test_mode and scan_en high) scan_clk passes. In capture mode the falling
// scan_en is synchronized and the pulse gate then opens for exactly two
// functional cycles; it stays closed until scan_en rises and falls again.
module occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_out
);

  logic occ_rst_n;
  logic scan_en_seen;
  logic shift;
  logic func_clear_n;
  logic func_select_meta;
  logic func_select;
  logic scan_select;
  logic pulse_window;
  logic pulse_enable;
  logic pulse_clk;
  logic func_branch;
  logic scan_branch;

  typedef enum logic [1:0] {
    IDLE   = 2'b00,
    ARMED  = 2'b01,
    FIRST  = 2'b10,
    SECOND = 2'b11
  } pulse_state_t;

  pulse_state_t state;

  // Free-running control
  reset_sync u_reset (
    .clk         (func_clk),
    .rst_n_async (rst_n),
    .rst_n_out   (occ_rst_n)
  );

  sync_2ff u_sync_scan_en (
    .clk   (func_clk),
    .rst_n (occ_rst_n),
    .d     (scan_en),
    .q     (scan_en_seen)
  );

  // Capture pulse counter
  always_ff @(posedge func_clk or negedge occ_rst_n) begin
    if (!occ_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (test_mode && scan_en_seen) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (!test_mode) begin
            state <= IDLE;
          end else if (!scan_en_seen && func_select) begin
            state <= FIRST;
          end
        end
        FIRST: begin
          state <= SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pulse_window = state[1];
  assign pulse_enable = !test_mode || pulse_window;

  clock_gate u_pulse_gate (
    .clk         (func_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gclk        (pulse_clk)
  );

  // Output mux
  // Shift drops the functional select at once, while the pulse gate is
  // closed, and the select returns on the second falling functional edge
  // after shift ends. The capture counter waits for it.
  assign shift = test_mode && scan_en;
  assign func_clear_n = occ_rst_n && !shift;

  always_ff @(negedge func_clk or negedge func_clear_n) begin
    if (!func_clear_n) begin
      func_select_meta <= 1'b0;
      func_select <= 1'b0;
    end else begin
      func_select_meta <= 1'b1;
      func_select <= func_select_meta;
    end
  end

  // The scan branch has no select flop: the gate's own latch, open while
  // scan_clk is low, takes the select, so the first shift pulse after
  // scan_en rises is not lost. scan_en must change while scan_clk is low.
  assign scan_select = shift && !func_select;

  clock_gate u_func_gate (
    .clk         (pulse_clk),
    .enable      (func_select),
    .test_enable (1'b0),
    .gclk        (func_branch)
  );

  clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_select),
    .test_enable (1'b0),
    .gclk        (scan_branch)
  );

  sg13g2_or2_1 u_merge (
    .A (func_branch),
    .B (scan_branch),
    .X (clk_out)
  );

endmodule
