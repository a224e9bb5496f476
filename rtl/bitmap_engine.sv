// Bitmap update engine. Each of the four banks (bank = link[1:0], row =
// {slot, link[5:2]}) runs the same fixed pipeline: register the access, read
// port A, register the read data at the macro pins, then merge and write port B.
// The merge takes the row from the two writes still in flight when it matches
// them, so no result depends on a same-cycle read and write of one row.
// Scoreboard reads and clears ride the same pipeline on cycles that no update
// uses, and after every core reset all banks are cleared over 512 cycles.
module bitmap_engine #(
  parameter int LINKS = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         upd0_valid,
  input  logic [5:0]   upd0_link,
  input  logic [4:0]   upd0_slot,
  input  logic [31:0]  upd0_mask,
  input  logic         upd1_valid,
  input  logic [5:0]   upd1_link,
  input  logic [4:0]   upd1_slot,
  input  logic [31:0]  upd1_mask,

  input  logic [3:0]   bank_request_valid,
  input  logic [3:0]   bank_request_clear,
  input  logic [15:0]  bank_request_row,
  input  logic [4:0]   bank_request_slot,
  output logic [3:0]   bank_request_accept,
  output logic [3:0]   bank_return_valid,
  output logic [3:0]   bank_return_clear,
  output logic [15:0]  bank_return_row,
  output logic [127:0] bank_return_data,

  output logic         clear_busy,
  output logic [1:0]   write_count_inc
);

  // Bank clear after reset
  logic [8:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_address <= 9'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_busy <= 1'b0;
      end
    end
  end

  logic [3:0]  issue_update_any;
  logic [3:0]  merge_update_any;
  logic [3:0]  merge_write_any;
  logic [11:0] issue_access;
  logic [35:0] issue_update_address;
  logic [35:0] merge_update_address;

  for (genvar b = 0; b < 4; b++) begin : bank

    // Access routing
    logic lane0_hit;
    logic lane1_hit;
    logic request_hit;

    assign lane0_hit = upd0_valid && upd0_link[1:0] == 2'(b);
    assign lane1_hit = upd1_valid && upd1_link[1:0] == 2'(b);
    assign request_hit = bank_request_valid[b] && !lane0_hit && !lane1_hit && !clear_busy;
    assign bank_request_accept[b] = request_hit;

    // Issue stage, drives port A
    logic        issue_update;
    logic        issue_scan;
    logic        issue_take;
    logic [8:0]  issue_address;
    logic [31:0] issue_mask;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_update <= 1'b0;
        issue_scan <= 1'b0;
        issue_take <= 1'b0;
      end else begin
        issue_update <= lane0_hit || lane1_hit;
        issue_scan <= request_hit && !bank_request_clear[b];
        issue_take <= request_hit && bank_request_clear[b];
      end
    end

    always_ff @(posedge clk) begin
      if (lane0_hit) begin
        issue_address <= {upd0_slot, upd0_link[5:2]};
        issue_mask <= upd0_mask;
      end else if (lane1_hit) begin
        issue_address <= {upd1_slot, upd1_link[5:2]};
        issue_mask <= upd1_mask;
      end else begin
        issue_address <= {bank_request_slot, bank_request_row[4*b +: 4]};
        issue_mask <= 32'd0;
      end
    end

    // Macro
    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic [31:0] read_data;

    sram_2p_512x32 u_sram (
      .clk           (clk),
      .read_enable   (issue_update || issue_scan || issue_take),
      .read_address  (issue_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    // Fetch stage, read data arrives
    logic        fetch_update;
    logic        fetch_scan;
    logic        fetch_take;
    logic [8:0]  fetch_address;
    logic [31:0] fetch_mask;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_update <= 1'b0;
        fetch_scan <= 1'b0;
        fetch_take <= 1'b0;
      end else begin
        fetch_update <= issue_update;
        fetch_scan <= issue_scan;
        fetch_take <= issue_take;
      end
    end

    always_ff @(posedge clk) begin
      fetch_address <= issue_address;
      fetch_mask <= issue_mask;
    end

    // Write history
    // The read of the access now in fetch was sampled on the same edge as
    // last_write and one edge before the write now on port B, so it may have
    // missed both. Their addresses are compared here, one cycle early, to keep
    // the merge cycle down to a select and an OR.
    logic        last_write_valid;
    logic [8:0]  last_write_address;
    logic [31:0] last_write_data;
    logic [31:0] prior_write_data;
    logic        match_last;
    logic        match_prior;

    assign match_last = write_enable && write_address == fetch_address;
    assign match_prior = last_write_valid && last_write_address == fetch_address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_write_valid <= 1'b0;
      end else begin
        last_write_valid <= write_enable;
      end
    end

    always_ff @(posedge clk) begin
      last_write_address <= write_address;
      last_write_data <= write_data;
      prior_write_data <= last_write_data;
    end

    // Merge stage, drives port B
    logic        merge_update;
    logic        merge_scan;
    logic        merge_take;
    logic [8:0]  merge_address;
    logic [31:0] merge_mask;
    logic        merge_from_last;
    logic        merge_from_prior;
    logic [31:0] read_data_q;
    logic [31:0] merge_base;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        merge_update <= 1'b0;
        merge_scan <= 1'b0;
        merge_take <= 1'b0;
        merge_from_last <= 1'b0;
        merge_from_prior <= 1'b0;
      end else begin
        merge_update <= fetch_update;
        merge_scan <= fetch_scan;
        merge_take <= fetch_take;
        merge_from_last <= match_last;
        merge_from_prior <= match_prior;
      end
    end

    // Read data is taken straight from the macro pins, with no logic ahead
    // of the flops, because the bank uses 6.56 ns of the period.
    always_ff @(posedge clk) begin
      read_data_q <= read_data;
      merge_address <= fetch_address;
      merge_mask <= fetch_mask;
    end

    // Newest write wins
    always_comb begin
      if (merge_from_last) begin
        merge_base = last_write_data;
      end else if (merge_from_prior) begin
        merge_base = prior_write_data;
      end else begin
        merge_base = read_data_q;
      end
    end

    always_comb begin
      if (clear_busy) begin
        write_enable = 1'b1;
        write_address = clear_address;
        write_data = 32'd0;
      end else begin
        write_enable = merge_update || merge_take;
        write_address = merge_address;
        write_data = merge_take ? 32'd0 : merge_base | merge_mask;
      end
    end

    assign merge_update_any[b] = merge_update;

    // Scoreboard return
    logic        return_valid;
    logic        return_clear;
    logic [3:0]  return_row;
    logic [31:0] return_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid <= 1'b0;
        return_clear <= 1'b0;
      end else begin
        return_valid <= merge_scan || merge_take;
        return_clear <= merge_take;
      end
    end

    always_ff @(posedge clk) begin
      return_row <= merge_address[3:0];
      return_data <= merge_base;
    end

    assign bank_return_valid[b] = return_valid;
    assign bank_return_clear[b] = return_clear;
    assign bank_return_row[4*b +: 4] = return_row;
    assign bank_return_data[32*b +: 32] = return_data;

    // Seen by the checks below
    assign issue_update_any[b] = issue_update;
    assign issue_access[3*b +: 3] = {issue_update, issue_scan, issue_take};
    assign merge_write_any[b] = merge_update || merge_take;
    assign issue_update_address[9*b +: 9] = issue_update ? issue_address : 9'd0;
    assign merge_update_address[9*b +: 9] = merge_update ? merge_address : 9'd0;

  end

  // Update writes this cycle, at most two
  assign write_count_inc = 2'(merge_update_any[0]) + 2'(merge_update_any[1]) + 2'(merge_update_any[2]) + 2'(merge_update_any[3]);

  // Pipeline checks
  // These sit outside the bank loop because Verilator takes $past inside a
  // generate loop from the wrong instance.
  // The clock may stop while the chip reset is low, so the check waits for two
  // cycles of history after the release before it compares against them.
  update_written_two_cycles_after_read: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n, 2) |-> merge_update_any == $past(issue_update_any, 2) && merge_update_address == $past(issue_update_address, 2)
  );

  one_write_per_port: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(clear_busy && merge_write_any != 4'd0)
  );

  one_access_per_read_port: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(issue_access[2:0]) && $onehot0(issue_access[5:3]) && $onehot0(issue_access[8:6]) && $onehot0(issue_access[11:9])
  );

  // Input rules
  lanes_use_different_banks: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(upd0_valid && upd1_valid && upd0_link[1:0] == upd1_link[1:0])
  );

  no_update_while_clearing: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(clear_busy && (upd0_valid || upd1_valid))
  );

  links_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(upd0_valid && 32'(upd0_link) >= LINKS) && !(upd1_valid && 32'(upd1_link) >= LINKS)
  );

  at_most_two_update_writes: assert property (
    @(posedge clk) disable iff (!rst_n)
    $countones(merge_update_any) <= 2
  );

endmodule
