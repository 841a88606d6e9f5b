#!/usr/bin/env python3
"""Writes the small DEF cases of the ECO check (eco/check_eco.py) beside this file.

A base layout, a good I/O ECO and a good functional fix of it, and bad ones that each break one
rule. Run it again after a change here and commit the DEF files with it.
"""

import copy

from case_files import write_cases

DIE = (0, 0, 20000, 12000)

BASE = {
    "die": DIE,
    "components": {
        "clkbuf_0_clk": ["BUFx4_ASAP7_75t_L", 1000, 6000, "N", "PLACED"],
        "clkbuf_1_0_clk": ["BUFx4_ASAP7_75t_L", 5000, 3000, "N", "PLACED"],
        "u_gate": ["ICGx1_ASAP7_75t_L", 7000, 3000, "FS", "PLACED"],
        "PHY_TAP_0": ["TAPCELL_ASAP7_75t_L", 1080, 1080, "N", "FIXED"],
        "FILLER_0_1": ["FILLER_ASAP7_75t_L", 9000, 1080, "N", "PLACED"],
        "decap_0": ["DECAPx10_ASAP7_75t_L", 12000, 1080, "N", "FIXED"],
        "decap_1": ["DECAPx4_ASAP7_75t_L", 13188, 1080, "N", "FIXED"],
        **{f"reg_{i}": ["DFFHQNx1_ASAP7_75t_L", 4000 + 1500 * i, 4080, "N", "PLACED"] for i in range(6)},
        **{f"g_{i}": ["INVx1_ASAP7_75t_L", 2000 + 400 * (i % 20), 7020 + 1080 * (i // 20), "N", "PLACED"]
           for i in range(40)},
    },
    "pins": {
        "clk": ["INPUT", "M4", 42, 6000],
        "rf_valid": ["INPUT", "M4", 42, 4000],
        "col_valid": ["OUTPUT", "M4", 19958, 3800],
        "col_data[0]": ["OUTPUT", "M4", 19958, 4300],
        "col_data[1]": ["OUTPUT", "M4", 19958, 4800],
        "col_credit": ["INPUT", "M4", 19958, 5300],
        "axi_awvalid": ["OUTPUT", "M5", 11000, 42],
        "axi_wdata[0]": ["OUTPUT", "M5", 12000, 42],
        "axi_wdata[1]": ["OUTPUT", "M5", 13000, 42],
        "axi_wdata[2]": ["OUTPUT", "M5", 14000, 42],
        "axi_wdata[10]": ["OUTPUT", "M5", 15000, 42],
        "axi_wready": ["INPUT", "M5", 16000, 42],
    },
    "nets": {
        "clk": ([("PIN", "clk"), ("clkbuf_0_clk", "A")], "CLOCK"),
        "clknet_0_clk": ([("clkbuf_0_clk", "Y"), ("clkbuf_1_0_clk", "A"), ("u_gate", "CLK")], "CLOCK"),
        "clknet_leaf_0": ([("clkbuf_1_0_clk", "Y"), ("reg_0", "CLK"), ("reg_1", "CLK"), ("reg_2", "CLK")],
                          "CLOCK"),
        "clknet_gated": ([("u_gate", "GCLK"), ("reg_3", "CLK"), ("reg_4", "CLK"), ("reg_5", "CLK")], "CLOCK"),
        "rf_valid": ([("PIN", "rf_valid"), ("g_0", "A")], "SIGNAL"),
        "axi_wdata[0]": ([("g_1", "Y"), ("PIN", "axi_wdata[0]")], "SIGNAL"),
        "n_2": ([("g_2", "Y"), ("reg_0", "D")], "SIGNAL"),
    },
}


def good_eco():
    eco = copy.deepcopy(BASE)
    # AXI4 pins on the east edge below the color link, in bit order from the south
    order = ["axi_awvalid", "axi_wdata[0]", "axi_wdata[1]", "axi_wdata[2]", "axi_wdata[10]", "axi_wready"]
    for index, name in enumerate(order):
        eco["pins"][name][1:] = ["M4", 19958, 600 + 400 * index]
    # One buffer on a moved pin's net, one gate sized up, fill placed anew
    eco["components"]["eco_buffer_0"] = ["BUFx2_ASAP7_75t_L", 18000, 1080, "N", "PLACED"]
    eco["nets"]["axi_wdata[0]"] = ([("g_1", "Y"), ("eco_buffer_0", "A")], "SIGNAL")
    eco["nets"]["eco_net_0"] = ([("eco_buffer_0", "Y"), ("PIN", "axi_wdata[0]")], "SIGNAL")
    eco["components"]["g_2"][0] = "INVx2_ASAP7_75t_L"
    del eco["components"]["FILLER_0_1"]
    eco["components"]["FILLER_0_7"] = ["FILLERxp5_ASAP7_75t_L", 9500, 1080, "N", "PLACED"]
    return eco


def bad_cases():
    cases = {}

    eco = good_eco()
    eco["components"]["clkbuf_1_0_clk"][1] += 216
    cases["moved_clock_buffer"] = eco

    eco = good_eco()
    eco["components"]["clkbuf_1_0_clk"][0] = "BUFx8_ASAP7_75t_L"
    cases["resized_clock_buffer"] = eco

    eco = good_eco()
    eco["nets"]["clknet_leaf_0"][0].remove(("reg_2", "CLK"))
    eco["nets"]["clknet_gated"][0].append(("reg_2", "CLK"))
    cases["new_leaf"] = eco

    eco = good_eco()
    eco["components"]["eco_buffer_1"] = ["BUFx2_ASAP7_75t_L", 18500, 1080, "N", "PLACED"]
    cases["too_many_cells"] = eco

    eco = good_eco()
    eco["pins"]["axi_wready"][1:] = ["M5", 16000, 42]
    cases["axi_south"] = eco

    eco = good_eco()
    eco["pins"]["axi_wdata[2]"][3], eco["pins"]["axi_wdata[10]"][3] = \
        eco["pins"]["axi_wdata[10]"][3], eco["pins"]["axi_wdata[2]"][3]
    cases["axi_order"] = eco

    eco = good_eco()
    eco["pins"]["axi_wready"][3] = 4000
    cases["axi_in_color"] = eco

    eco = good_eco()
    eco["pins"]["axi_wready"][1] = "M6"
    cases["axi_layer"] = eco

    eco = good_eco()
    eco["pins"]["rf_valid"][3] += 480
    cases["other_pin"] = eco

    eco = good_eco()
    eco["die"] = (0, 0, 20000, 12540)
    cases["outline"] = eco

    # A decap taken out counts as displaced, so with the good ECO's buffer 2 of 49 instances change, over 3%
    eco = good_eco()
    del eco["components"]["decap_0"]
    cases["displaced_decap"] = eco
    return cases


def good_fix():
    fix = copy.deepcopy(BASE)
    # Two gates in front of a port's driver, fill placed anew
    fix["components"]["axi_awvalid_reset_gate"] = ["AND2x2_ASAP7_75t_L", 11000, 1080, "N", "PLACED"]
    fix["components"]["axi_valid_reset_buffer"] = ["BUFx4_ASAP7_75t_L", 9000, 2160, "N", "PLACED"]
    fix["nets"]["axi_wdata[0]"] = ([("g_1", "Y"), ("axi_awvalid_reset_gate", "A")], "SIGNAL")
    fix["nets"]["axi_valid_reset"] = ([("axi_valid_reset_buffer", "Y"), ("axi_awvalid_reset_gate", "B")], "SIGNAL")
    fix["nets"]["axi_awvalid_gated"] = ([("axi_awvalid_reset_gate", "Y"), ("PIN", "axi_wdata[0]")], "SIGNAL")
    del fix["components"]["FILLER_0_1"]
    fix["components"]["FILLER_0_7"] = ["FILLERxp5_ASAP7_75t_L", 9500, 1080, "N", "PLACED"]
    return fix


def bad_fixes():
    cases = {}

    fix = good_fix()
    fix["components"]["g_3"][1] += 216
    cases["moved_cell"] = fix

    fix = good_fix()
    fix["components"]["g_2"][0] = "INVx2_ASAP7_75t_L"
    cases["resized_cell"] = fix

    fix = good_fix()
    fix["components"]["eco_buffer_1"] = ["BUFx2_ASAP7_75t_L", 18500, 1080, "N", "PLACED"]
    cases["extra_cell"] = fix

    fix = good_fix()
    fix["pins"]["axi_awvalid"][1:] = ["M4", 19958, 600]
    cases["moved_pin"] = fix

    fix = good_fix()
    fix["components"]["clkbuf_1_0_clk"][0] = "BUFx8_ASAP7_75t_L"
    cases["resized_clock_buffer"] = fix
    return cases


def pin_text(name, direction, layer, x, y):
    shape = "( -42 -12 ) ( 42 12 )" if layer in ("M4", "M6") else "( -12 -42 ) ( 12 42 )"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} {shape}\n        + FIXED ( {x} {y} ) N ;\n")


def def_text(design, generator_note=True):
    lines = []
    if generator_note:
        lines.append("# Generated by tests/cases/eco_cases.py; edit that script, not this file")
    lines += ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN alvine_exp ;",
              "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( {} {} ) ( {} {} ) ;".format(*design["die"])]
    components = design["components"]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name in sorted(components):
        master, x, y, orient, status = components[name]
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    pins = design["pins"]
    lines.append(f"PINS {len(pins) + 1} ;")
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                 "      + PORT\n        + LAYER M9 ( -800 -5000 ) ( 800 5000 )\n"
                 "        + FIXED ( 10000 6000 ) N ;")
    for name in sorted(pins):
        lines.append(pin_text(name, *pins[name]).rstrip("\n"))
    lines.append("END PINS")
    nets = design["nets"]
    lines.append(f"NETS {len(nets)} ;")
    for name in sorted(nets):
        connections, use = nets[name]
        lines.append(f"    - {name} " + " ".join(f"( {a} {b} )" for a, b in connections) + f" + USE {use}")
        lines.append("      + ROUTED M2 ( 1000 2000 ) ( * 3000 ) VIA12")
        lines.append("      NEW M3 ( 1000 3000 ) ( 4000 * ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    files = {"eco_base.def": def_text(BASE), "eco_good.def": def_text(good_eco())}
    for name, design in bad_cases().items():
        files[f"eco_{name}.def"] = def_text(design)
    files["fix_good.def"] = def_text(good_fix())
    for name, design in bad_fixes().items():
        files[f"fix_{name}.def"] = def_text(design)
    # A component statement that never ends cannot be read, so the check fails
    broken = def_text(good_eco()).replace("N ;\n    - g_1 ", "N\n    - g_1 ", 1)
    files["eco_unreadable.def"] = broken
    write_cases(files)


if __name__ == "__main__":
    main()
