# Pin order of the top, by edge and stretch


def plan(buses):
    def bits(*names):
        return [bit for name in names for bit in buses.get(name, [])]

    def chains(*numbers):
        return [f"{port}[{number}]" for number in numbers for port in ("scan_in", "scan_out")]

    return {
        # North to south, receiver 0 northmost
        "west": bits("rx0_data", "rx0_valid", "rx1_data", "rx1_valid", "frame_sync",
                     "rx2_data", "rx2_valid", "rx3_data", "rx3_valid"),
        # North to south, the stream above the AHB slave
        "east": bits("res_valid", "res_ready", "res_last", "res_rx", "res_period", "res_frame",
                     "res_data", "irq", "hreadyout", "hresp", "hrdata", "hclk", "hresetn", "hsel",
                     "hready", "htrans", "hwrite", "hsize", "haddr", "hwdata"),
        # South edge, west to east within each stretch that no SRAM stack backs
        "south_west": chains(0, 1, 2, 3),
        "south_gap_west": bits("rst_n", "test_mode", "scan_en"),
        "south_gap_east": bits("clk"),
        "south_east": chains(4, 5, 6, 7, 8, 9),
    }
