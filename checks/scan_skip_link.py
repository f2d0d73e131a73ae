import re
import sys

from scan_chains import ChainFileError, read_chain_file

# Writes a copy of a netlist in which one flop of a chain is skipped: the flop after it takes its
# scan input from the flop before it. The chain, the skipped position and nothing else come from
# the case file.

NET = r"(\\\S+ |[^\s()]+)"


def instance_text(netlist, name):
    escaped = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name
    found = re.search(r"\n\s*\w+\s+" + re.escape(escaped) + r"\s+\(", netlist)
    if not found:
        raise ChainFileError(f"the netlist has no instance {name}")
    end = netlist.index(");", found.end())
    return found.end(), end


def main():
    if len(sys.argv) != 5:
        print("usage: scan_skip_link.py NETLIST CHAIN_FILE CASE OUTPUT")
        return 2
    netlist_file, chain_file, case_file, output = sys.argv[1:]

    case = {}
    with open(case_file) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                case[fields[0]] = int(fields[1])
    try:
        chain, skipped = case["chain"], case["skip"]
        flops = read_chain_file(chain_file)[chain]["flops"]
        if not 0 < skipped < len(flops) - 1:
            raise ChainFileError(f"chain {chain} has no flop on both sides of position {skipped}")
        with open(netlist_file) as handle:
            netlist = handle.read()

        start, end = instance_text(netlist, flops[skipped - 1])
        driver = re.search(r"\.QN\(" + NET + r"\)", netlist[start:end])
        start, end = instance_text(netlist, flops[skipped + 1])
        scan_input = re.search(r"\.SI\(" + NET + r"\)", netlist[start:end])
        if not driver or not scan_input:
            raise ChainFileError(f"the netlist has no QN or SI pin on the flops around position {skipped}")
    except (ChainFileError, KeyError, ValueError) as error:
        print(f"scan_skip_link: {error}")
        return 1

    begin = start + scan_input.start(1)
    netlist = netlist[:begin] + driver.group(1) + netlist[start + scan_input.end(1):]
    with open(output, "w") as handle:
        handle.write(netlist)
    print(f"scan_skip_link: chain {chain} skips {flops[skipped]}: {flops[skipped + 1]} SI now on "
          f"{driver.group(1).strip()}, the QN of {flops[skipped - 1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
