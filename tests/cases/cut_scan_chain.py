import re
import sys

netlist_in, chains, netlist_out = sys.argv[1:4]

# The last flop of chain 4 loses its scan input, which is tied low
fields = open(chains).read().splitlines()[4].split()
name = fields[5].replace("\\", "")

text = open(netlist_in).read()
start = text.index("\\" + name + " ")
end = text.index(";", start)
instance = text[start:end]
cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance)
if count != 1:
    sys.exit("cut_scan_chain: %s has %d scan inputs" % (name, count))

open(netlist_out, "w").write(text[:start] + cut + text[end:])
print("cut_scan_chain: %s tied low in %s" % (name, netlist_out))
