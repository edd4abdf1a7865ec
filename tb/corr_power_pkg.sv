// Shared state of the clock gate and SRAM enable checks
package corr_power_pkg;

  localparam longint OPEN_END = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef enum {
    ROLE_OTHER,
    ROLE_TOP,
    ROLE_TILE,
    ROLE_INGRESS,
    ROLE_GROUP,
    ROLE_SHADOW
  } gate_role_t;

  // A frame as driven. sync is the clk edge that samples its frame_sync,
  // counting edges from 1, and cut the first edge after rst_n fell within it.
  typedef struct {
    longint sync;
    longint periods;
    logic [3:0] mask;
    longint cut;
  } frame_span_t;

  real clk_period = 7.52;
  bit armed = 1'b0;
  frame_span_t spans [$];
  real quiet_from_ns = 0.0;
  real quiet_to_ns = -1.0;
  longint reset_edge = -100;
  int errors = 0;
  longint checked = 0;

  // Cells found by the binds, which only the RTL bench of the enable
  // checks has
  bit bound = 1'b0;
  int tile_gates [4] = '{0, 0, 0, 0};
  int top_gates = 0;
  int code_banks = 0;
  int result_memories = 0;

  // Result memory accesses per receiver
  longint result_writes [4] = '{0, 0, 0, 0};
  longint result_reads [4] = '{0, 0, 0, 0};

  // The code access in its data phase. It stays open after the transfer
  // ends, because an access cut by hresetn may still reach the memory.
  bit code_open = 1'b0;
  bit code_write = 1'b0;
  bit code_bank = 1'b0;
  logic [7:0] code_index = '0;
  logic [31:0] code_data = '0;
  int code_written = 0;

  function automatic void report(string what);
    errors++;
    if (errors <= 30) $display("%t  ERROR  %s", $realtime, what);
  endfunction

  // Edge n of clk comes at (n - 0.5) periods
  function automatic longint edge_number(real t);
    return longint'(t / clk_period + 0.5);
  endfunction

  function automatic bit in_range(longint n, longint first, longint last);
    return n >= first && n <= last;
  endfunction

  // New frame, and spans long past dropped
  function automatic void frame_started(longint sync, longint periods, logic [3:0] mask);
    frame_span_t span;
    while (spans.size() > 0 && spans[0].sync + 256 * spans[0].periods + 200 < sync) void'(spans.pop_front());
    span.sync = sync;
    span.periods = periods;
    span.mask = mask;
    span.cut = OPEN_END;
    spans.push_back(span);
    quiet_to_ns = -1.0;
  endfunction

  function automatic void reset_fell(longint next_edge);
    foreach (spans[i]) if (spans[i].cut == OPEN_END) spans[i].cut = next_edge;
    reset_edge = next_edge;
  endfunction

  function automatic void open_code_access(bit write, bit bank, logic [7:0] index, logic [31:0] data);
    if (code_open && code_written > 1)
      report($sformatf("code access to bank %0d word %0d reached the memory %0d times", code_bank, code_index,
                       code_written));
    code_open = 1'b1;
    code_write = write;
    code_bank = bank;
    code_index = index;
    code_data = data;
    code_written = 0;
  endfunction

  // 1 where the gate must pass this clk edge, 0 where it must not, -1 where
  // either is allowed. Group gates open for the registered tile-active
  // control and its two delays, so from three to five cycles after a slot's
  // control sits in S1. The shadow gate opens for the copy three cycles
  // after a copy slot reaches the tile, and for the LAGS / 2 cycles of its
  // unload. Root gates of the tiles and the sample gate open a little
  // after the accepted frame_sync, and some slack is allowed at the ends.
  function automatic int frame_due(gate_role_t role, int tile, longint n);
    int due;
    if (in_range(n, reset_edge - 1, reset_edge + 4)) return -1;
    due = (role == ROLE_TOP) ? -1 : 0;
    foreach (spans[i]) begin
      longint s;
      longint p;
      longint last_slot;
      s = spans[i].sync;
      p = spans[i].periods;
      last_slot = s + 17 + 256 * p;
      if (n >= spans[i].cut - 1) continue;
      case (role)
        ROLE_TOP: begin
          if (p > 0 && in_range(n, s + 3, last_slot + 31)) return 1;
        end
        ROLE_TILE: begin
          if (p > 0 && spans[i].mask[tile]) begin
            if (in_range(n, s + 3, last_slot + 31)) return 1;
            if (in_range(n, s + 1, s + 2) || in_range(n, last_slot + 32, last_slot + 56)) due = -1;
          end
        end
        ROLE_INGRESS: begin
          if (p > 0 && in_range(n, s + 3, last_slot - 2)) return 1;
          if (in_range(n, s + 1, s + 2) || (p > 0 && in_range(n, last_slot - 1, last_slot + 1))
              || (p == 0 && n == s + 3)) due = -1;
        end
        ROLE_GROUP: begin
          if (p > 0 && spans[i].mask[tile] && in_range(n, s + 18, last_slot + 3)) return 1;
        end
        ROLE_SHADOW: begin
          if (p > 0 && spans[i].mask[tile] && in_range(n, s + 17 + 256 + 3, last_slot + 31)) begin
            longint into;
            into = (n - s - 17) % 256;
            if (in_range(into, 3, 30)) return 1;
            if (into == 31) due = -1;
          end
        end
        default: ;
      endcase
    end
    return due;
  endfunction

  function automatic bit quiet_at(real t);
    return t >= quiet_from_ns && t <= quiet_to_ns;
  endfunction

  function automatic string role_name(gate_role_t role, int tile);
    case (role)
      ROLE_TOP: return "top root gate";
      ROLE_TILE: return $sformatf("root gate of tile %0d", tile);
      ROLE_INGRESS: return "sample input gate";
      ROLE_GROUP: return $sformatf("lag group gate of tile %0d", tile);
      ROLE_SHADOW: return $sformatf("shadow gate of tile %0d", tile);
      default: return "gate";
    endcase
  endfunction

  // Position of "tile" followed by a digit, which names the tile instance
  // in the RTL and in a flattened netlist alike
  function automatic int tile_of(string name);
    for (int i = 0; i + 4 < name.len(); i++)
      if (name.substr(i, i + 3) == "tile" && name[i + 4] >= "0" && name[i + 4] <= "3") return int'(name[i + 4] - "0");
    return -1;
  endfunction

  function automatic bit has(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage
