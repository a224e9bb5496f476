// Region lookup. Every walked region reads both region banks, registers
// the two entries at the macro pins and turns them into at most two bitmap
// updates. Configuration accesses borrow the banks for one cycle, and the
// bank-pair map is kept here, rebuilt from the banks after a core reset and
// updated on every committed entry.
module region_lookup #(
  parameter int LINKS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         hard_reset_flag,

  input  logic         look_valid,
  input  logic [7:0]   look_region,
  input  logic [4:0]   look_slot,
  output logic [255:0] pair_map,
  output logic         walk_hold,
  output logic         init_busy,
  output logic         access_busy,

  input  logic         entry_request,
  input  logic         entry_write,
  input  logic         entry_bank,
  input  logic [7:0]   entry_region,
  input  logic [38:0]  entry_write_data,
  output logic         entry_accept,
  output logic         entry_read_valid,
  output logic [38:0]  entry_read_data,

  output logic         upd0_valid,
  output logic [5:0]   upd0_link,
  output logic [4:0]   upd0_slot,
  output logic [31:0]  upd0_mask,
  output logic         upd1_valid,
  output logic [5:0]   upd1_link,
  output logic [4:0]   upd1_slot,
  output logic [31:0]  upd1_mask,
  output logic [1:0]   ignored_count
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_CLAIM,
    ACCESS_USE,
    ACCESS_PAIR_READ,
    ACCESS_PAIR_SET
  } access_state_t;

  typedef enum logic [1:0] {
    INIT_START,
    INIT_RUN,
    INIT_DONE
  } init_state_t;

  access_state_t access_state;
  init_state_t   init_state;
  logic          init_hard;
  logic [7:0]    init_address;

  logic          use_write;
  logic          use_bank;
  logic [7:0]    use_region;
  logic          commit_valid;
  logic [5:0]    commit_link;

  logic          config_use;
  logic          init_access;
  logic          commit_blocked;

  logic          bank_a_enable;
  logic          bank_b_enable;
  logic          bank_a_write;
  logic          bank_b_write;
  logic [7:0]    bank_address;
  logic [47:0]   bank_write_data;
  logic [47:0]   bank_a_read_data;
  logic [47:0]   bank_b_read_data;

  logic [38:0]   entry_a;
  logic [38:0]   entry_b;

  logic          walk_d1;
  logic          walk_d2;
  logic          read_d1;
  logic          read_d2;
  logic          read_bank_d1;
  logic          read_bank_d2;
  logic          commit_d1;
  logic          commit_d2;
  logic          commit_bank_d1;
  logic          commit_bank_d2;
  logic          rebuild_d1;
  logic          rebuild_d2;
  logic [7:0]    region_d1;
  logic [7:0]    region_d2;
  logic [4:0]    slot_d1;
  logic [4:0]    slot_d2;

  logic          second_valid;
  logic [5:0]    second_link;
  logic [4:0]    second_slot;
  logic [31:0]   second_mask;

  // Configuration access sequence
  assign commit_blocked = (init_state == INIT_RUN && init_hard) || (init_state == INIT_START && hard_reset_flag);
  assign config_use = (access_state == ACCESS_USE);
  assign access_busy = (access_state != ACCESS_IDLE) || read_d1 || read_d2 || commit_d1 || commit_d2;
  assign entry_accept = config_use;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (entry_request && (!entry_write || !commit_blocked)) begin
            access_state <= ACCESS_CLAIM;
          end
        end
        ACCESS_CLAIM: begin
          access_state <= ACCESS_USE;
        end
        ACCESS_USE: begin
          if (use_write) begin
            access_state <= ACCESS_PAIR_READ;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_PAIR_READ: begin
          access_state <= ACCESS_PAIR_SET;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Request fields are held by the requester until entry_accept
  assign use_write = entry_write;
  assign use_bank = entry_bank;
  assign use_region = entry_region;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      commit_valid <= 1'b0;
      commit_link <= 6'd0;
    end else if (config_use) begin
      commit_valid <= entry_write_data[38];
      commit_link <= entry_write_data[37:32];
    end
  end

  // A commit holds the walk until the new pair bit is in the map, because the
  // bit needs the entry of the other bank, which is read in the same cycle.
  assign walk_hold = (access_state == ACCESS_CLAIM)
                   || (config_use && use_write)
                   || (access_state == ACCESS_PAIR_READ)
                   || (access_state == ACCESS_PAIR_SET);

  // Bank clear after rst_n, map rebuild after a core soft reset
  assign init_access = (init_state == INIT_RUN) && !config_use && !look_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= INIT_START;
      init_hard <= 1'b0;
      init_address <= 8'd0;
    end else begin
      case (init_state)
        INIT_START: begin
          init_hard <= hard_reset_flag;
          init_state <= INIT_RUN;
        end
        INIT_RUN: begin
          if (init_access) begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'd255) begin
              init_state <= INIT_DONE;
            end
          end
        end
        default: begin
          init_state <= INIT_DONE;
        end
      endcase
    end
  end

  assign init_busy = (init_state != INIT_DONE) || rebuild_d1 || rebuild_d2;

  // Bank ports
  always_comb begin
    bank_address = init_address;
    bank_write_data = 48'd0;
    bank_a_enable = init_access;
    bank_b_enable = init_access;
    bank_a_write = init_access && init_hard;
    bank_b_write = init_access && init_hard;
    if (config_use) begin
      bank_address = use_region;
      bank_write_data = {9'd0, entry_write_data};
      bank_a_enable = use_write || !use_bank;
      bank_b_enable = use_write || use_bank;
      bank_a_write = use_write && !use_bank;
      bank_b_write = use_write && use_bank;
    end else if (look_valid) begin
      bank_address = look_region;
      bank_a_enable = 1'b1;
      bank_b_enable = 1'b1;
      bank_a_write = 1'b0;
      bank_b_write = 1'b0;
    end
  end

  sram_1p_256x48 u_bank_a (
    .clk          (clk),
    .enable       (bank_a_enable),
    .write_enable (bank_a_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_a_read_data)
  );

  sram_1p_256x48 u_bank_b (
    .clk          (clk),
    .enable       (bank_b_enable),
    .write_enable (bank_b_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_b_read_data)
  );

  // Read data registered at the macro pins
  always_ff @(posedge clk) begin
    entry_a <= bank_a_read_data[38:0];
    entry_b <= bank_b_read_data[38:0];
  end

  // Access tags, aligned with the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_d1 <= 1'b0;
      walk_d2 <= 1'b0;
      rebuild_d1 <= 1'b0;
      rebuild_d2 <= 1'b0;
      slot_d1 <= 5'd0;
      slot_d2 <= 5'd0;
    end else begin
      walk_d1 <= look_valid && !config_use;
      walk_d2 <= walk_d1;
      rebuild_d1 <= init_access && !init_hard;
      rebuild_d2 <= rebuild_d1;
      slot_d1 <= look_slot;
      slot_d2 <= slot_d1;
    end
  end

  // Configuration accesses also run while the core is in soft reset
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      read_bank_d1 <= 1'b0;
      read_bank_d2 <= 1'b0;
      commit_d1 <= 1'b0;
      commit_d2 <= 1'b0;
      commit_bank_d1 <= 1'b0;
      commit_bank_d2 <= 1'b0;
      region_d1 <= 8'd0;
      region_d2 <= 8'd0;
    end else begin
      read_d1 <= config_use && !use_write;
      read_d2 <= read_d1;
      read_bank_d1 <= use_bank;
      read_bank_d2 <= read_bank_d1;
      commit_d1 <= config_use && use_write;
      commit_d2 <= commit_d1;
      commit_bank_d1 <= use_bank;
      commit_bank_d2 <= commit_bank_d1;
      region_d1 <= bank_address;
      region_d2 <= region_d1;
    end
  end

  // Configuration read data
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      entry_read_valid <= 1'b0;
      entry_read_data <= 39'd0;
    end else begin
      entry_read_valid <= read_d2;
      if (read_d2) begin
        if (read_bank_d2) begin
          entry_read_data <= entry_b;
        end else begin
          entry_read_data <= entry_a;
        end
      end
    end
  end

  // Bank-pair map
  logic       pair_a_valid;
  logic [5:0] pair_a_link;
  logic       pair_b_valid;
  logic [5:0] pair_b_link;
  logic       pair_value;
  logic       map_write;

  always_comb begin
    pair_a_valid = entry_a[38];
    pair_a_link = entry_a[37:32];
    pair_b_valid = entry_b[38];
    pair_b_link = entry_b[37:32];
    if (commit_d2 && !commit_bank_d2) begin
      pair_a_valid = commit_valid;
      pair_a_link = commit_link;
    end
    if (commit_d2 && commit_bank_d2) begin
      pair_b_valid = commit_valid;
      pair_b_link = commit_link;
    end
  end

  assign pair_value = pair_a_valid && pair_b_valid && (pair_a_link != pair_b_link) && (pair_a_link[1:0] == pair_b_link[1:0]);
  assign map_write = commit_d2 || rebuild_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_map <= 256'd0;
    end else if (map_write) begin
      pair_map[region_d2] <= pair_value;
    end
  end

  // Update forming
  logic        a_valid;
  logic        b_valid;
  logic [5:0]  a_link;
  logic [5:0]  b_link;
  logic        a_in_range;
  logic        b_in_range;
  logic        a_update;
  logic        b_update;
  logic        same_link;
  logic        same_bank;
  logic        merge;
  logic        split;

  assign a_valid = entry_a[38];
  assign b_valid = entry_b[38];
  assign a_link = entry_a[37:32];
  assign b_link = entry_b[37:32];
  assign a_in_range = (32'(a_link) < LINKS);
  assign b_in_range = (32'(b_link) < LINKS);
  assign a_update = walk_d2 && a_valid && a_in_range;
  assign b_update = walk_d2 && b_valid && b_in_range;
  assign same_link = (a_link == b_link);
  assign same_bank = (a_link[1:0] == b_link[1:0]);
  assign merge = a_update && b_update && same_link;
  assign split = a_update && b_update && !same_link && same_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd0_valid <= 1'b0;
      upd1_valid <= 1'b0;
      second_valid <= 1'b0;
      ignored_count <= 2'd0;
    end else begin
      upd0_valid <= a_update;
      upd1_valid <= second_valid || (b_update && !merge && !split);
      second_valid <= split;
      ignored_count <= {1'b0, walk_d2 && a_valid && !a_in_range} + {1'b0, walk_d2 && b_valid && !b_in_range};
    end
  end

  always_ff @(posedge clk) begin
    upd0_link <= a_link;
    upd0_slot <= slot_d2;
    if (merge) begin
      upd0_mask <= entry_a[31:0] | entry_b[31:0];
    end else begin
      upd0_mask <= entry_a[31:0];
    end

    second_link <= b_link;
    second_slot <= slot_d2;
    second_mask <= entry_b[31:0];

    if (second_valid) begin
      upd1_link <= second_link;
      upd1_slot <= second_slot;
      upd1_mask <= second_mask;
    end else begin
      upd1_link <= b_link;
      upd1_slot <= slot_d2;
      upd1_mask <= entry_b[31:0];
    end
  end

  // Lookup to update lane: three cycles, four for the second of a bank pair
  logic look_d1;
  logic look_d2;
  logic look_d3;
  logic look_d4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_d1 <= 1'b0;
      look_d2 <= 1'b0;
      look_d3 <= 1'b0;
      look_d4 <= 1'b0;
    end else begin
      look_d1 <= look_valid;
      look_d2 <= look_d1;
      look_d3 <= look_d2;
      look_d4 <= look_d3;
    end
  end

  update_latency_lane0: assert property (@(posedge clk) disable iff (!rst_n) upd0_valid |-> look_d3);
  update_latency_lane1: assert property (@(posedge clk) disable iff (!rst_n) upd1_valid |-> (look_d3 || look_d4));
  bubble_after_pair: assert property (@(posedge clk) disable iff (!rst_n) second_valid |-> !walk_d2);
  bank_free_for_config: assert property (@(posedge clk) disable iff (!rst_n) config_use |-> !look_valid);

endmodule
