#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pair_top.py   Top of the mutant 12 miter around both copies
# ----------------------------------------------------------------------

import json
import sys

# macros of the input store, whose contents may differ between the copies
OWN_READ = {"u_input_store.u_sram_upper.u_macro.rd_out": "upper",
            "u_input_store.u_sram_lower.u_macro.rd_out": "lower"}
STORE_PINS = {"u_input_store.u_sram_upper.u_macro.": "upper",
              "u_input_store.u_sram_lower.u_macro.": "lower"}


def plain(name):
    return "".join(c if c.isalnum() else "_" for c in name)


def main():
    source, target = sys.argv[1:3]
    modules = json.load(open(source))["modules"]
    ports = modules["gold"]["ports"]
    if modules["gate"]["ports"].keys() != ports.keys():
        sys.exit("pair_top: the copies differ in their ports")

    inputs, wires, gold, gate = [], [], [], []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "input":
            if name == "scan_en":
                gold.append(f"        .\\{name} (1'b0)")
                gate.append(f"        .\\{name} (1'b0)")
            elif name in OWN_READ:
                for copy, pins in (("gold", gold), ("gate", gate)):
                    inputs.append(f"    input  wire {vector}{OWN_READ[name]}_rd_{copy}")
                    pins.append(f"        .\\{name} ({OWN_READ[name]}_rd_{copy})")
            else:
                inputs.append(f"    input  wire {vector}{plain(name)}")
                gold.append(f"        .\\{name} ({plain(name)})")
                gate.append(f"        .\\{name} ({plain(name)})")
            continue

        prefix = next((p for p in STORE_PINS if name.startswith(p)), None)
        base = f"{STORE_PINS[prefix]}_{name[len(prefix):].replace('_in', '')}" if prefix else plain(name)
        for copy, pins in (("gold", gold), ("gate", gate)):
            wires.append(f"    wire {vector}{base}_{copy};")
            pins.append(f"        .\\{name} ({base}_{copy})")

    lines = ["module pair ("]
    lines.append(",\n".join(inputs))
    lines.append(");")
    lines.append("")
    lines += wires
    lines.append("")
    for copy, pins in (("gold", gold), ("gate", gate)):
        lines.append(f"    {copy} {copy} (")
        lines.append(",\n".join(pins))
        lines.append("    );")
        lines.append("")
    lines.append("endmodule")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pair_top: {len(inputs)} inputs, {len(wires)} output wires")


if __name__ == "__main__":
    main()
