#!/usr/bin/env python3
"""Wrapper around the top of a gate-level netlist for the netlist benches, from its ports."""

import argparse
import fnmatch
import sys

import netlist_graph


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--kind', choices=('scan', 'reset'), required=True)
    parser.add_argument('--clocks', default='clk*', help='input ports driven by the bench clock')
    parser.add_argument('--register-clocks', default='clk_reg',
                        help='input ports driven by the bench register clock, ahead of --clocks')
    parser.add_argument('--resets', default='rst*_n', help='active-low reset inputs')
    parser.add_argument('--controls', default='*enq_ready,*rel_valid,gnt_credit,deq*_valid,reg_ack,init_done,bist_done,bist_fail',
                        help='outputs that must be known after reset')
    parser.add_argument('--init', default='init_done', help='outputs that rise when initialization ends, else all enq_ready')
    parser.add_argument('--harness', required=True)
    parser.add_argument('--include', help='SystemVerilog include written with the output names')
    return parser.parse_args()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(','))


def main():
    arguments = parse_arguments()
    modules = netlist_graph.read_verilog(arguments.netlist)
    if arguments.top not in modules:
        sys.exit('netlist_harness: no module %s' % arguments.top)
    module = modules[arguments.top]

    # scan ports and resets
    bench_ports = {'scan_in': 'scan_in', 'scan_out': 'scan_out', 'scan_en': 'scan_enable', 'scan_mode': 'scan_mode'}
    if arguments.kind == 'scan':
        for port in bench_ports:
            if port not in module.ports:
                sys.exit('netlist_harness: %s has no port %s' % (module.name, port))
    width = len(module.bits('scan_in')) if 'scan_in' in module.ports else 0
    resets = [port for port in module.port_order if module.ports[port] == 'input' and matches(port, arguments.resets)]
    if not resets:
        sys.exit('netlist_harness: no reset matches %s' % arguments.resets)
    clocks = [port for port in module.port_order if module.ports[port] == 'input' and matches(port, arguments.clocks)]
    if not clocks:
        sys.exit('netlist_harness: no clock matches %s' % arguments.clocks)

    # outputs to watch
    controls = []
    for port in module.port_order:
        if module.ports[port] == 'output' and matches(port, arguments.controls):
            controls += module.bits(port)
    if arguments.kind == 'reset':
        outputs = [port for port in module.port_order if module.ports[port] == 'output']
        for pattern in arguments.controls.split(','):
            if not any(fnmatch.fnmatchcase(port, pattern) for port in outputs):
                sys.exit('netlist_harness: no output of %s matches %s' % (module.name, pattern))
    init = [bit for bit in controls if matches(netlist_graph.pin_base(bit), arguments.init)]
    if not init:
        init = [bit for bit in controls if matches(netlist_graph.pin_base(bit), '*enq_ready')]
    if arguments.kind == 'reset' and (not controls or not init):
        sys.exit('netlist_harness: no control outputs or no initialization output in %s' % module.name)

    if arguments.kind == 'scan':
        header = ['  input  logic clock,', '  input  logic register_clock,', '  input  logic scan_enable,',
                  '  input  logic scan_mode,', '  input  logic [%d:0] scan_in,' % (width - 1),
                  '  output logic [%d:0] scan_out' % (width - 1)]
    else:
        header = ['  input  logic clock,', '  input  logic register_clock,', '  input  logic reset_n,',
                  '  output logic [%d:0] control' % (len(controls) - 1)]
    lines = ['// %s harness of %s, written by netlist_harness.py' % (arguments.kind.capitalize(), module.name),
             'module netlist_%s_harness (' % arguments.kind] + header + [');', '', '  %s u_dut (' % module.name]
    connections = []
    for port in module.port_order:
        bits = module.bits(port)
        direction = module.ports[port]
        if arguments.kind == 'scan' and port in bench_ports:
            value = bench_ports[port]
        elif direction == 'output':
            watched = [bit for bit in bits if bit in controls]
            if arguments.kind == 'reset' and watched:
                value = '{%s}' % ', '.join('control[%d]' % controls.index(bit) for bit in bits)
            else:
                value = ''
        elif matches(port, arguments.register_clocks):
            value = 'register_clock'
        elif matches(port, arguments.clocks):
            value = 'clock'
        elif port in resets:
            value = 'reset_n' if arguments.kind == 'reset' else "{%d{1'b1}}" % len(bits)
        else:
            value = "'0"
        connections.append('    .%s(%s)' % (port, value))
    lines += [',\n'.join(connections), '  );', '', 'endmodule', '']
    with open(arguments.harness, 'w') as harness:
        harness.write('\n'.join(lines))

    if arguments.include:
        with open(arguments.include, 'w') as include:
            include.write('// Outputs of %s watched after reset, written by netlist_harness.py\n' % module.name)
            include.write('localparam int CONTROLS = %d;\n' % len(controls))
            include.write("localparam string CONTROL_NAMES [CONTROLS] = '{%s};\n" % ', '.join('"%s"' % bit for bit in controls))
            include.write("localparam bit [CONTROLS-1:0] INIT_MASK = %d'b%s;\n" % (
                len(controls), ''.join('1' if bit in init else '0' for bit in reversed(controls))))
    print('%s harness of %s: clocks %s, resets %s, %d watched outputs, %d scan chains' % (
        arguments.kind, module.name, ' '.join(clocks), ' '.join(resets), len(controls), width))
    return 0


if __name__ == '__main__':
    sys.exit(main())
