#!/usr/bin/env python3
import re
import sys

chain_file, netlist, work = sys.argv[1], sys.argv[2], sys.argv[3]
expected_chains = 16

# CHAIN LIST
chains = {}
current = None
with open(chain_file) as handle:
    for number, line in enumerate(handle, 1):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", text)
        if header:
            index = int(header.group(1))
            if index in chains:
                sys.exit(f"{chain_file}:{number}: chain {index} listed twice")
            current = chains[index] = {"domain": header.group(2), "length": int(header.group(3)), "flops": []}
        elif re.fullmatch(r"\s+\S+", text) and current is not None:
            current["flops"].append(text.strip())
        elif text.startswith("off "):
            current = None
        else:
            sys.exit(f"{chain_file}:{number}: unparsed line: {text}")

if sorted(chains) != list(range(expected_chains)):
    sys.exit(f"{chain_file}: chains {sorted(chains)}, expected 0 to {expected_chains - 1}")
for index, chain in sorted(chains.items()):
    if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
        sys.exit(f"chain {index}: length {chain['length']} but {len(chain['flops'])} flops listed")
names = [flop for chain in chains.values() for flop in chain["flops"]]
if len(set(names)) != len(names):
    sys.exit(f"{chain_file}: a flop is listed in two places")

with open(f"{work}/chains.svh", "w") as handle:
    lengths = ", ".join(str(chains[index]["length"]) for index in range(expected_chains))
    domains = ", ".join(f'"{chains[index]["domain"]}"' for index in range(expected_chains))
    handle.write(f"localparam int CHAINS = {expected_chains};\n")
    handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    handle.write(f"localparam string DOMAIN [CHAINS] = '{{{domains}}};\n")
    handle.write(f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};\n")

# CLOCK GATES
# Liberty describes the ICG by a state table, which read_liberty leaves
# out, so each clock gate that the netlist uses gets a latch model here.
with open(netlist) as handle:
    text = handle.read()
gates = sorted(set(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\s", text)))
physical = sorted(set(re.findall(r"\b((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", text)))
with open(f"{work}/clock_gates.v", "w") as handle:
    for gate in gates:
        handle.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  reg open;\n"
                     "  always @(CLK or ENA or SE)\n"
                     "    if (!CLK)\n"
                     "      open = ENA | SE;\n"
                     "  assign GCLK = CLK & open;\n"
                     "endmodule\n\n")
    for cell in physical:
        handle.write(f"module {cell};\nendmodule\n\n")
print(f"{len(chains)} chains, {len(names)} flops, longest {max(c['length'] for c in chains.values())}, {len(gates)} clock gate cells")
