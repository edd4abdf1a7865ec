// Clock gate and SRAM enable checks, bound into the kit's cells
`timescale 1ns / 1ps

// Watches one clock gate. The gated clock is read just after the edge, so
// the check sees what the gate passed and not how its enable was formed.
module gate_watch (
  input wire clock,
  input wire gated
);

  import corr_power_pkg::*;

  gate_role_t role;
  int tile;
  string name;

  initial begin
    name = $sformatf("%m");
    tile = tile_of(name);
    if (has(name, "u_top_gate")) role = ROLE_TOP;
    else if (has(name, "u_ingress_gate")) role = ROLE_INGRESS;
    else if (has(name, "u_tile_gate")) begin
      role = ROLE_TILE;
      for (int i = 0; i + 11 < name.len(); i++)
        if (name.substr(i, i + 10) == "u_tile_gate") tile = int'(name[i + 11] - "0");
    end else if (tile >= 0 && has(name, "g_group[")) role = ROLE_GROUP;
    else if (tile >= 0 && has(name, "u_shadow_gate")) role = ROLE_SHADOW;
    else role = ROLE_OTHER;
    bound = 1'b1;
    case (role)
      ROLE_GROUP, ROLE_SHADOW: tile_gates[tile]++;
      ROLE_TOP, ROLE_TILE, ROLE_INGRESS: top_gates++;
      default: ;
    endcase
  end

  always @(posedge clock) begin
    real at;
    longint n;
    int due;
    at = $realtime;
    #(0.001);
    if (armed) begin
      n = edge_number(at);
      due = (role == ROLE_OTHER) ? -1 : frame_due(role, tile, n);
      if (quiet_at(at)) due = 0;
      checked++;
      if (due == 0 && gated !== 1'b0)
        report($sformatf("%s passed the clock at clk edge %0d, where it must be closed (%s)", role_name(role, tile), n,
                         name));
      if (due == 1 && gated !== 1'b1)
        report($sformatf("%s held the clock at clk edge %0d, where it must be open (%s)", role_name(role, tile), n,
                         name));
    end
  end

endmodule

// Watches one SRAM macro. A single-port memory is never written and read
// in one cycle, since a write wins and the read waits. A code bank takes a
// write only for the AHB write that is under way, with its address and
// data.
module sram_watch #(
  parameter int BITS = 32
) (
  input wire clock,
  input wire enable,
  input wire write,
  input wire read,
  input wire [7:0] address,
  input wire [BITS-1:0] data
);

  import corr_power_pkg::*;

  string name;
  int bank;
  int receiver;

  initial begin
    name = $sformatf("%m");
    bank = -1;
    receiver = -1;
    for (int i = 0; i + 11 < name.len(); i++) begin
      if (name.substr(i, i + 8) == "code_bank") bank = int'(name[i + 9] - "0");
      if (name.substr(i, i + 9) == "result_mem") receiver = int'(name[i + 10] - "0");
    end
    bound = 1'b1;
    if (bank >= 0) code_banks++;
    if (receiver >= 0) result_memories++;
  end

  always @(posedge clock) begin
    if (armed) begin
      checked++;
      if (enable !== 1'b0 && enable !== 1'b1) report($sformatf("%s: enable unknown", name));
      else if (quiet_at($realtime) && enable) report($sformatf("%s enabled while the block is idle", name));
      if (enable === 1'b1) begin
        if (write === 1'b1 && read === 1'b1) report($sformatf("%s written and read in one cycle", name));
        if (receiver >= 0) begin
          if (write === 1'b1) result_writes[receiver]++;
          else if (read === 1'b1) result_reads[receiver]++;
        end
        if (bank >= 0 && write === 1'b1) begin
          if (!code_open || !code_write || code_bank != 1'(bank) || code_index !== address || code_data !== 32'(data))
            report($sformatf("bank %0d written at word %0d with %h, but the AHB code access open is bank %0d word %0d, write %0d (%0d)",
                             bank, address, data, code_bank, code_index, code_write, code_open));
          else code_written++;
        end
      end
    end
  end

endmodule

// The kit's cells stand in the RTL and in the flattened mutant netlists
// under the same instance names
bind sg13g2_slgcp_1 gate_watch u_gate_watch (.clock(CLK), .gated(GCLK));
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_watch #(.BITS(32)) u_sram_watch (
  .clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR), .data(A_DIN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_watch #(.BITS(64)) u_sram_watch (
  .clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR), .data(A_DIN));
