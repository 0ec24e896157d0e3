#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Verilator scan shift simulation of a final netlist
# ------------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_MODELS = pathlib.Path('/opt/orfs/flow/platforms/asap7/verilog/stdcell')
CHAINS = 16
WINDOW = 1000

ESCAPED = r'\\\S+\s'
PIN = re.compile(r'\.(\w+)\(\s*((?:' + ESCAPED + r'|[^()\\])*?)\s*\)', re.S)
INSTANCE = re.compile(r'\s*(\w+)\s+(' + ESCAPED + r'|\S+)\s*\((.*)\)\s*$', re.S)


def fail(reason, status=1):
    print(f'SCAN FAIL {reason}')
    sys.exit(status)


def write_models(out_dir):
    """Kit models in every threshold flavour, and the output pins of each cell."""
    # The kit ships RVT models only. The L and SL cells have the same function,
    # so each RVT module is renamed once per flavour. The primitives go to one
    # file that is read first, because Verilator must know them before it
    # parses their unnamed instances.
    models = out_dir / 'models'
    models.mkdir(parents=True, exist_ok=True)
    primitives = {}
    outputs = {}
    files = sorted(KIT_MODELS.glob('asap7sc7p5t_*.v')) + [KIT_MODELS / 'empty.v']
    for source in files:
        text = source.read_text()
        for match in re.finditer(r'^primitive (\w+).*?^endprimitive', text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        cells = re.sub(r'^primitive .*?^endprimitive', '', text, flags=re.M | re.S)
        for match in re.finditer(r'^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule', cells, re.M | re.S):
            pins = re.findall(r'^\s*output\s+([\w\s,]+);', match.group(2), re.M)
            outputs[match.group(1)] = {pin.strip() for group in pins for pin in group.split(',')}
        for flavour in ('R', 'L', 'SL'):
            renamed = re.sub(r'^(module \w+)_ASAP7_75t_R\b', r'\1_ASAP7_75t_' + flavour, cells, flags=re.M)
            (models / f'{source.stem}_{flavour}.v').write_text(renamed)
    (out_dir / 'primitives.v').write_text('\n\n'.join(primitives.values()) + '\n')
    return sorted(models.glob('*.v')), outputs


def read_netlist(path):
    """Header, declarations, instances and assignments of a flat netlist."""
    text = path.read_text()
    start = text.index('module ')
    header_end = text.index(';', start) + 1
    body_end = text.rindex('endmodule')
    header = text[start:header_end]
    ports = []
    wires = {}
    instances = []
    assigns = []
    for statement in text[header_end:body_end].split(';'):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ('input', 'output', 'inout'):
            ports.append(statement)
        elif keyword == 'wire':
            name = statement.split()[-1]
            wires[name] = statement
        elif keyword == 'assign':
            left, right = statement[len('assign'):].split('=', 1)
            assigns.append((left.strip(), right.strip()))
        else:
            match = INSTANCE.match(statement)
            if not match:
                fail(f'cannot read the statement "{statement[:80]}"')
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            instances.append((match.group(1), match.group(2).strip(), pins))
    return header, ports, wires, instances, assigns


def spaced(name):
    """An escaped identifier ends at white space."""
    return name + ' ' if name.startswith('\\') else name


def base_name(net):
    """Declared name of a net or of the bus that holds it."""
    if net.startswith('\\'):
        return net
    return net.split('[', 1)[0]


def scan_cone(instances, assigns, outputs):
    """Instances that drive a chain, a scan enable, a clock pin or scan_out."""
    # With scan_en high every scan flop takes SI and every clock gate is open,
    # so the functional inputs (D, ENA) cannot change a shift. They are cut
    # and tied low, which also makes an SE pin left low show as a wrong bit.
    driver = {}
    for index, (cell, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in outputs.get(re.sub(r'_ASAP7_75t_\w+$', '', cell), ()):
                driver[net] = index
    assigned = {left: right for left, right in assigns}

    seeds = []
    for cell, _, pins in instances:
        if cell.startswith('SDF'):
            seeds += [pins['SI'], pins['SE'], pins['CLK']]
        elif cell.startswith('ICG'):
            seeds += [pins['SE'], pins['CLK']]
    # A scan output may be assigned from a chain net or driven by a buffer
    # that the repair put on the port, so every output bit is a seed.
    seeds += [left for left in assigned if left.startswith('scan_out')]
    seeds += [f'scan_out[{chain}]' for chain in range(CHAINS)]

    keep = {index for index, (cell, _, _) in enumerate(instances) if cell.startswith(('SDF', 'ICG'))}
    seen = set()
    pending = collections.deque(seeds)
    while pending:
        net = pending.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in assigned:
            pending.append(assigned[net])
        if net not in driver:
            continue
        index = driver[net]
        cell, _, pins = instances[index]
        keep.add(index)
        if cell.startswith(('SDF', 'ICG')):
            continue
        cell_outputs = outputs.get(re.sub(r'_ASAP7_75t_\w+$', '', cell), ())
        pending.extend(net for pin, net in pins.items() if pin not in cell_outputs)
    return sorted(keep), seen


def write_cone(path, header, ports, wires, instances, assigns, keep, seen, broken=None):
    lines = [header] + [f' {port};' for port in ports]
    used = set()
    body = []
    for index in keep:
        cell, name, pins = instances[index]
        connections = []
        for pin, net in pins.items():
            if (cell.startswith('SDF') and pin == 'D') or (cell.startswith('ICG') and pin == 'ENA'):
                net = "1'b0"
            if name == broken and pin == 'SI':
                net = "1'b0"
            used.add(base_name(net))
            connections.append(f'.{pin}({spaced(net)})')
        body.append(f' {cell} {spaced(name)} ({", ".join(connections)});')
    for left, right in assigns:
        if left in seen:
            used.update((base_name(left), base_name(right)))
            body.append(f' assign {spaced(left)} = {spaced(right)};')
    lines += [f' {wires[name]} ;' for name in sorted(used) if name in wires]
    lines += body + ['endmodule', '']
    path.write_text('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a netlist.')
    parser.add_argument('netlist', type=pathlib.Path)
    parser.add_argument('--out', type=pathlib.Path, default=ROOT / 'build' / 'scan_shift')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--break-chain', action='store_true',
                        help='tie the scan input of one flop low, which must make the shift fail')
    args = parser.parse_args()
    if not args.netlist.is_file():
        fail(f'no netlist at {args.netlist}', 2)
    out_dir = args.out.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Models and netlist
    libraries, outputs = write_models(out_dir)
    header, ports, wires, instances, assigns = read_netlist(args.netlist)
    missing = sorted({cell for cell, _, _ in instances
                      if '_ASAP7_75t_' in cell and re.sub(r'_ASAP7_75t_\w+$', '', cell) not in outputs})
    if missing:
        fail(f'no kit model for {", ".join(missing)}')
    flops = sum(cell.startswith('SDF') for cell, _, _ in instances)
    if flops == 0:
        fail(f'no scan flop in {args.netlist}')

    # Scan cone
    keep, seen = scan_cone(instances, assigns, outputs)
    broken = None
    if args.break_chain:
        broken = sorted(name for cell, name, _ in instances if cell.startswith('SDF'))[flops // 2]
        print(f'scan_shift: scan input of {broken} tied low')
    cone = out_dir / 'scan_cone.v'
    write_cone(cone, header, ports, wires, instances, assigns, keep, seen, broken)
    cycles = flops * 3 // (2 * CHAINS) + WINDOW
    print(f'scan_shift: {len(instances)} instances, {flops} scan flops, {len(keep)} instances in the scan cone, '
          f'{cycles} shifts per chain')

    # Build
    # The testbench loops must stay loops. Unrolled for a short chain, they
    # gave gigabytes of C++ that the compiler could not hold in memory.
    command = ['verilator', '--binary', '--timing', '-j', str(args.threads), '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-MULTIDRIVEN', '--unroll-count', '4', '-CFLAGS', '-O1',
               '--top-module', 'ipe_scan_shift_tb',
               f'-GCYCLES={cycles}', f'-GWINDOW={WINDOW}', '--Mdir', str(out_dir / 'obj'),
               str(out_dir / 'primitives.v'), str(ROOT / 'tb' / 'ipe_scan_shift_tb.sv'), str(cone)]
    command += [str(path) for path in sorted((ROOT / 'tb' / 'macros').glob('*.v'))]
    for library in libraries:
        command += ['-v', str(library)]
    with open(out_dir / 'build.log', 'w') as log:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        errors = [line for line in open(out_dir / 'build.log') if '%Error' in line]
        print(''.join(errors[:20]), end='')
        fail('build')
    built = time.time()
    print(f'scan_shift: prepared and built in {built - started:.0f} s')

    # Shift
    run = subprocess.run([str(out_dir / 'obj' / 'Vipe_scan_shift_tb')], capture_output=True, text=True)
    (out_dir / 'scan_shift.log').write_text(run.stdout + run.stderr)
    print(run.stdout, end='')
    print(f'scan_shift: simulated in {time.time() - built:.0f} s')
    lines = run.stdout.splitlines()
    if any(line.startswith('SCAN PASS') for line in lines) and not any(line.startswith('SCAN FAIL') for line in lines):
        return 0
    fail('the shift did not pass')


if __name__ == '__main__':
    sys.exit(main())
