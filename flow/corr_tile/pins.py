# Pin order on the tile's south edge, west to east


def plan(buses):
    def bits(*names):
        return [bit for name in names for bit in buses.get(name, [])]

    return {
        "west": bits("scan_in", "scan_en", "rst_n"),
        "middle": bits("prof_data", "prof_valid", "smp_data", "smp_valid", "clk",
                       "ctl_active", "ctl_load", "ctl_copy"),
        "east": bits("test_mode", "scan_out"),
        "spread": bits("win"),
    }
