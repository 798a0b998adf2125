import re
import sys

# usage: register_names.py MAP SYNTH_NETLIST NETLIST OUT
# Renames the layout's instances that MAP lists (instance, then the RTL
# register that it holds) to that register's name in the synthesized
# netlist, so that the equivalence check pairs them by name.
map_file, synth_file, netlist_file, out_file = sys.argv[1:5]

synth_names = {}
with open(synth_file) as synth:
    for name in re.findall(r"\\(\S+)", synth.read()):
        register = name.split("$")[0]
        if register != name:
            synth_names[register] = "\\" + name

renames = {}
with open(map_file) as pairs:
    for line in pairs:
        if not line.strip():
            continue
        instance, register = line.split()
        if register not in synth_names:
            sys.exit(f"register names: no register {register} in {synth_file}")
        renames[instance] = synth_names[register]

found = set()
instance_line = re.compile(r"^(\s*\S+\s+)(\S+)(\s*\()")
with open(netlist_file) as netlist, open(out_file, "w") as out:
    for line in netlist:
        match = instance_line.match(line)
        if match and match.group(2) in renames:
            found.add(match.group(2))
            line = match.group(1) + renames[match.group(2)] + " " + match.group(3) + line[match.end():]
        out.write(line)

missing = sorted(set(renames) - found)
if missing:
    sys.exit(f"register names: no instance {missing[0]} in {netlist_file}")
print(f"register names: {len(found)} instances renamed")
