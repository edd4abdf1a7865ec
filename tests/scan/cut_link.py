"""Copy a netlist with one scan link cut: the SCD pin of the middle flop of a
chain is tied low, so that the chain can no longer return a pattern."""
import re
import sys

netlist, chains, chain, out = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

flops = [line.split()[1] for line in open(chains) if line.split()[0] == chain]
victim = flops[len(flops) // 2].replace("\\", "")

text = open(netlist).read()
start = text.find(f"\\{victim} ")
if start < 0:
    sys.exit(f"{victim} is not in {netlist}")
end = text.find(";", start)
cell = text[start:end]
cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell)
if count != 1:
    sys.exit(f"{victim} has no SCD connection")
open(out, "w").write(text[:start] + cut + text[end:])
print(f"cut the scan link into {victim} (chain {chain}, flop {len(flops) // 2} of {len(flops)})")
