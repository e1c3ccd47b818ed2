#!/usr/bin/env python3
import argparse
import re
import sys


# "instance NAME pin PIN net NET", with NAME spelled as in the netlist,
# "instance NAME pin PIN net-of OTHER pin PIN2" for the net on a pin of another
# instance, which keeps a case free of the names that synthesis gives to nets, or
# "chain C member M pin PIN net NET" for the Mth member (from 1) of a chain
def edits_of(case_path, chains):
    edits = []
    with open(case_path) as case:
        for number, line in enumerate(case, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) == 6 and words[0::2] == ["instance", "pin", "net"]:
                edits.append((words[1], words[3], words[5]))
            elif len(words) == 8 and words[0::2] == ["instance", "pin", "net-of", "pin"]:
                edits.append((words[1], words[3], (words[5], words[7])))
            elif len(words) == 8 and words[0::2] == ["chain", "member", "pin", "net"]:
                members = chains.get(int(words[1]), [])
                if not 0 < int(words[3]) <= len(members):
                    sys.exit(f"patch: chain {words[1]} has no member {words[3]}")
                edits.append(("\\" + members[int(words[3]) - 1], words[5], words[7]))
            else:
                sys.exit(f"patch: {case_path}:{number}: cannot read '{line}'")
    if not edits:
        sys.exit(f"patch: {case_path} holds no edit")
    return edits


def chains_of(path):
    chains = {}
    chain = None
    if path is None:
        return chains
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words[:1] == ["chain"]:
                chain = int(words[1])
                chains[chain] = []
            elif words and chain is not None:
                chains[chain].append(words[0].replace("\\", ""))
    return chains


def instance_body(text, name, netlist):
    # an escaped name ends at the first blank
    spelled = re.escape(name) + (r"\s+" if name.startswith("\\") else r"\s*")
    found = list(re.finditer(r"(?<=\s)" + spelled + r"\(", text))
    if len(found) != 1:
        sys.exit(f"patch: instance {name} found {len(found)} times in {netlist}")
    start = found[0].end()
    return start, text.index(");", start)


def pin_connection(pin):
    return re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)")


def pin_net(body, name, pin):
    nets = pin_connection(pin).findall(body)
    if len(nets) != 1 or not nets[0].strip():
        sys.exit(f"patch: instance {name} has no single connected pin {pin}")
    return nets[0].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains")
    options = parser.parse_args()
    with open(options.netlist) as netlist:
        text = netlist.read()

    for name, pin, net in edits_of(options.case, chains_of(options.chains)):
        if isinstance(net, tuple):
            other, other_pin = net
            other_start, other_end = instance_body(text, other, options.netlist)
            net = pin_net(text[other_start:other_end], other, other_pin)
        start, end = instance_body(text, name, options.netlist)
        body = text[start:end]
        connection = pin_connection(pin)
        if len(connection.findall(body)) != 1:
            sys.exit(f"patch: instance {name} has no single pin {pin}")
        body = connection.sub(lambda match: f".{pin}({net} )", body)
        text = text[:start] + body + text[end:]
        print(f"patch: {name} pin {pin} now on {net}")

    with open(options.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
