import argparse
import re
import sys

# Each scan flop inverts, since the kit's scan flops have only QN. The chain order files give the
# inversion after every flop and at scan_out, and the two must agree with the flop count.


class ChainFileError(Exception):
    pass


def read_chain_file(path):
    chains = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ChainFileError(f"{path} can't be read ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit():
                raise ChainFileError(f"{path}:{number}: unparsed line: {line}")
            chain = chains.setdefault(int(fields[0]), {"flops": [], "partition": None, "scan_out": None})
            kind, element, inversion = fields[1], fields[2], fields[3]
            if kind.isdigit():
                if int(kind) != len(chain["flops"]):
                    raise ChainFileError(f"{path}:{number}: chain {fields[0]} position {kind} out of order")
                if inversion != str(len(chain["flops"]) % 2):
                    raise ChainFileError(f"{path}:{number}: inversion {inversion} after {kind} flops")
                chain["flops"].append(element)
            elif kind == "partition":
                found = re.fullmatch(r"(\w+)/scan_in\[(\d+)\]\.\.(\w+)/scan_out\[(\d+)\]", element)
                if not found or found.group(1) != found.group(3) or found.group(2) != found.group(4):
                    raise ChainFileError(f"{path}:{number}: unparsed partition entry: {element}")
                if inversion not in ("0", "1"):
                    raise ChainFileError(f"{path}:{number}: the partition's inversion is not known ({inversion})")
                chain["partition"] = (found.group(1), int(found.group(2)), int(inversion))
            elif kind == "scan_out":
                if inversion not in ("0", "1"):
                    raise ChainFileError(f"{path}:{number}: unparsed inversion: {inversion}")
                chain["scan_out"] = int(inversion)
            elif kind not in ("scan_in", "clamp"):
                raise ChainFileError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise ChainFileError(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise ChainFileError(f"{path}: chains {sorted(chains)} are not numbered from 0 without a gap")
    for index, chain in chains.items():
        if chain["scan_out"] is None:
            raise ChainFileError(f"{path}: chain {index} has no scan_out entry")
        if chain["partition"] is None and not chain["flops"]:
            raise ChainFileError(f"{path}: chain {index} has no flop")
    return chains


def chain_table(pipe_file, top_file):
    """Length and scan_out inversion of every chain of the level, and what it passes."""
    pipe_chains = read_chain_file(pipe_file)
    table = []
    if top_file is None:
        for index, chain in sorted(pipe_chains.items()):
            length = len(chain["flops"])
            if chain["scan_out"] != length % 2:
                raise ChainFileError(f"{pipe_file}: chain {index} has {length} flops but scan_out inversion {chain['scan_out']}")
            table.append((index, length, chain["scan_out"], f"{length} flops"))
        return table

    top_chains = read_chain_file(top_file)
    for index, chain in sorted(top_chains.items()):
        if chain["partition"] is None:
            length = len(chain["flops"])
            if chain["scan_out"] != length % 2:
                raise ChainFileError(f"{top_file}: chain {index} has {length} flops but scan_out inversion {chain['scan_out']}")
            table.append((index, length, chain["scan_out"], f"{length} top flops"))
            continue
        instance, pipe_chain, inversion = chain["partition"]
        if chain["flops"]:
            raise ChainFileError(f"{top_file}: chain {index} mixes top flops with {instance}")
        if pipe_chain not in pipe_chains:
            raise ChainFileError(f"{top_file}: chain {index} passes {instance} chain {pipe_chain}, which {pipe_file} lacks")
        inner = pipe_chains[pipe_chain]
        length = len(inner["flops"])
        if inversion != inner["scan_out"] or chain["scan_out"] != inner["scan_out"]:
            raise ChainFileError(f"{top_file}: chain {index} gives inversion {chain['scan_out']} through {instance}, "
                                 f"and {pipe_file} gives {inner['scan_out']} for its chain {pipe_chain}")
        table.append((index, length, chain["scan_out"], f"{instance} chain {pipe_chain}, {length} flops"))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pipe", required=True, help="chain order file of the partition")
    parser.add_argument("--top", help="chain order file of the top, which passes the partition's chains")
    parser.add_argument("--output", required=True, help="include file for the testbench")
    arguments = parser.parse_args()

    try:
        table = chain_table(arguments.pipe, arguments.top)
    except ChainFileError as error:
        print(f"scan_chains: {error}")
        return 1

    lengths = ", ".join(str(length) for _, length, _, _ in table)
    inversions = ", ".join(f"1'b{inversion}" for _, _, inversion, _ in table)
    with open(arguments.output, "w") as handle:
        handle.write(f"// written by checks/scan_chains.py from {arguments.pipe}")
        handle.write(f" and {arguments.top}\n" if arguments.top else "\n")
        handle.write(f"localparam int CHAINS = {len(table)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERSION [CHAINS] = '{{{inversions}}};\n")
    for index, length, inversion, passes in table:
        print(f"scan_chains: chain {index}: {passes}, scan_out inversion {inversion}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
