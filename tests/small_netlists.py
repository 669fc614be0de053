# Small netlists with the ports of kelvin_aru

PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "pclk", 1), ("input", "presetn", 1),
    ("input", "up_valid", 1), ("output", "up_ready", 1), ("input", "up_data", 256), ("input", "up_chunk", 8),
    ("input", "up_last", 1),
    ("output", "dn_valid", 1), ("input", "dn_ready", 1), ("output", "dn_data", 256), ("output", "dn_chunk", 8),
    ("output", "dn_last", 1),
    ("input", "dma_valid", 1), ("output", "dma_ready", 1), ("input", "dma_data", 256),
    ("input", "apb_psel", 1), ("input", "apb_penable", 1), ("input", "apb_pwrite", 1), ("input", "apb_paddr", 12),
    ("input", "apb_pwdata", 32), ("input", "apb_pstrb", 4), ("input", "apb_pprot", 3),
    ("output", "apb_prdata", 32), ("output", "apb_pready", 1), ("output", "apb_pslverr", 1),
    ("output", "evt_valid", 1), ("output", "evt_code", 4), ("output", "evt_error", 2), ("output", "evt_chunk", 8),
    ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 16), ("output", "scan_out", 16),
]


def netlist(body, driven):
    """A flat kelvin_aru of the given cell instances, with every other output tied low.

    driven names the outputs, or output bits such as scan_out[3], that the body drives."""
    lines = [f"module kelvin_aru ({', '.join(name for _, name, _ in PORTS)});"]
    for direction, name, width in PORTS:
        lines.append(f" {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines += body
    for direction, name, width in PORTS:
        if direction != "output":
            continue
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            if bit not in driven:
                lines.append(f" assign {bit} = 1'b0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def scan_netlist(skip_chain=None, chains=16, length=2):
    """Chains of SDFH flops from scan_in[k] to scan_out[k], each ending in an AND2 with scan_en.

    In the chain skip_chain the last flop takes scan_in directly, so that chain is one flop long."""
    body = []
    report = ["# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"]
    for k in range(chains):
        clock = "pclk" if k == chains - 1 else "clk"
        report.append(f"chain {k} {clock} {length} scan_in[{k}] scan_out[{k}]")
        previous = f"scan_in[{k}]"
        for stage in range(length):
            name = f"chain_{k}.stage[{stage}]$_DFF_P_"
            source = f"scan_in[{k}]" if k == skip_chain and stage == length - 1 else previous
            body.append(f" SDFHx1_ASAP7_75t_L \\{name}  (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                        f".SI({source}), .QN(q_{k}_{stage}));")
            body.insert(0, f" wire q_{k}_{stage};")
            report.append(f"  {name}")
            previous = f"q_{k}_{stage}"
        body.append(f" AND2x2_ASAP7_75t_SL out_gate_{k} (.A({previous}), .B(scan_en), .Y(scan_out[{k}]));")
    driven = {f"scan_out[{k}]" for k in range(chains)}
    return netlist(body, driven), "\n".join(report) + "\n"
