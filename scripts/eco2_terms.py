#!/usr/bin/env python3
"""Functions of the nets that release 1.4's connection list names.

Each 'term NET NAME' line of the list says that NET carries the function
NAME, defined below from the register block's registers and the output
link's ports. The check simulates the netlist with random register states
(the request address drawn mostly from the mapped addresses, so that the
decodes are exercised) and fails unless every named net equals its term.
On release 1.3's netlist it checks the tapped nets; on the ECO's it also
checks the new nets, the flag's next state and the two read bits.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_nets import Netlist, default_libraries  # noqa: E402

ADDRESS = tuple(rf"u_regs\.u_port\.request_address\[{bit}\].*" for bit in range(12))
# request, acknowledge, state and reset: mostly an access starting out of reset
CONTROL = (r"u_regs\.u_request_sync\.sync_out.*", r"u_regs\.u_core\.acknowledge.*", r"u_regs\.u_core\.state\[0\].*",
           r"u_regs\.u_core\.state\[1\].*", r"reset_pipe_n\[1\].*")
CONTROLS = [0b10001, 0b10001, 0b00001, 0b10000, 0b10011, 0b10101]
ADDRESSES = list(range(16)) + [0x002] * 8 + [0x400, 0x401, 0x402, 0x5FF, 0x202, 0x602, 0x102, 0x082, 0x042, 0x022, 0x012, 0x00A, 0x006]


def terms(netlist, flag_register):
    mask = netlist.mask
    register = netlist.register
    address = [register(pattern) for pattern in ADDRESS]
    write = register(r"u_regs\.u_port\.request_write.*")
    request = register(r"u_regs\.u_request_sync\.sync_out.*")
    acknowledge = register(r"u_regs\.u_core\.acknowledge.*")
    state = [register(rf"u_regs\.u_core\.state\[{bit}\].*") for bit in range(2)]
    reset_n = register(r"reset_pipe_n\[1\].*")
    out_valid = netlist.value["out_valid"]
    out_ready = netlist.value["out_ready"]

    start = request & ~acknowledge & ~state[0] & ~state[1] & mask
    wterm_access = ~address[11] & address[10] & ~address[9] & mask
    status_address = address[1] & ~address[0] & mask
    for bit in range(2, 12):
        status_address &= ~address[bit]
    select = start & reset_n & status_address & mask
    clear = select & ~write & mask
    stall = out_valid & ~out_ready & mask
    named = {
        "reset_n": reset_n,
        "reset": ~reset_n & mask,
        "write": write,
        "read": ~write & mask,
        "start_ready": start & reset_n & ~wterm_access & mask,
        "status_address": status_address,
        "select": select,
        "select_n": ~select & mask,
        "clear": clear,
        "out_valid": out_valid,
        "out_valid_n": ~out_valid & mask,
        "out_ready": out_ready,
        "stall": stall,
        "out_ready_n": ~out_ready & mask,
    }
    if flag_register:
        flag = register(flag_register)
        named["flag"] = flag
        named["flag_n"] = ~flag & mask
        named["keep"] = flag & ~clear & mask
        named["hold_n"] = ~(stall | named["keep"]) & mask
        named["flag_next"] = reset_n & (stall | (flag & ~clear)) & mask
        named["flag_next_n"] = ~named["flag_next"] & mask
        named["read_flag"] = select & flag & mask
    return named


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--final", action="store_true", help="the ECO's netlist: check the new nets too")
    args = parser.parse_args()

    checks = []
    flag_register = None
    or_terms = []
    for line in open(args.connections):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "term":
            checks.append((words[1], words[2], words[3] if len(words) > 3 else "start"))
        elif words[0] == "flag":
            flag_register = words[1].replace("[", r"\[").replace("]", r"\]").replace(".", r"\.")
        elif words[0] == "or_term":
            or_terms.append(words[1:])
    if not checks:
        raise SystemExit("eco2_terms: the connection list names no term")

    netlist = Netlist(args.netlist, default_libraries(), biased={ADDRESS: ADDRESSES, CONTROL: CONTROLS})
    named = terms(netlist, flag_register if args.final else None)
    failures = 0
    for net, name, when in checks:
        if when == "final" and not args.final:
            continue
        if name not in named:
            print(f"FAIL {net}: unknown term {name}")
            failures += 1
            continue
        if net not in netlist.value:
            print(f"FAIL {net}: not in the netlist")
            failures += 1
            continue
        ones = bin(named[name]).count("1")
        if netlist.value[net] == named[name]:
            print(f"PASS {net} = {name} ({ones} of {netlist.width} vectors high)")
        else:
            wrong = bin(netlist.value[net] ^ named[name]).count("1")
            print(f"FAIL {net} != {name}: {wrong} of {netlist.width} vectors differ")
            failures += 1

    # a read bit: its new data net is its old data net or a term
    if args.final:
        for register, old_net, name in or_terms:
            pattern = register.replace("[", r"\[").replace("]", r"\]").replace(".", r"\.")
            cell, pins = netlist.instances[[n for n in netlist.instances if __import__("re").fullmatch(pattern + ".*", n)][0]]
            expected = netlist.value[old_net] | named[name]
            if netlist.value[pins["D"]] == expected:
                print(f"PASS {register} D = {old_net} | {name}")
            else:
                print(f"FAIL {register} D != {old_net} | {name}")
                failures += 1
    if failures:
        print(f"eco2_terms: FAIL, {failures} nets")
        return 1
    print("eco2_terms: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
