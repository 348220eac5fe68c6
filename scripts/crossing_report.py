#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DEVICE_FLAGS = {
    'lfe5u_12f': '--12k', 'lfe5u_25f': '--25k', 'lfe5u_45f': '--45k', 'lfe5u_85f': '--85k',
    'lfe5um_25f': '--um-25k', 'lfe5um_45f': '--um-45k', 'lfe5um_85f': '--um-85k',
}

CLOCK_SOURCES = {
    ('DCCA', 'CLKO'), ('TRELLIS_ECLKBUF', 'ECLKO'), ('ECLKSYNCB', 'ECLKO'), ('CLKDIVF', 'CDIVX'),
    ('ECLKBRIDGECS', 'ECSOUT'), ('EHXPLLL', 'CLKOP'), ('EHXPLLL', 'CLKOS'), ('EHXPLLL', 'CLKOS2'),
    ('EHXPLLL', 'CLKOS3'),
}

CLOCK_ALIASES = {'osc_clk': 'clk_osc'}

# Lane data entering an IOLOGIC from its pin is left out, because the capture
# window budget covers it. Outputs to pins are interface timing, not crossings.
CAPTURE_PINS = {'DI', 'PADDI', 'INDD'}

CLOCK_PORTS = {'CLK', 'WCK', 'CLKA', 'CLKB', 'ECLK'}

CONTROL_PORTS = CLOCK_PORTS | {'LSR', 'CE'}


class Failure(Exception):
    pass


Rule = collections.namedtuple('Rule', 'rows role end_file end start_file start bus ports')


def rule(rows, role, end_file=None, end=None, start_file=None, start=None, bus=None, ports=None):
    def compiled(pattern):
        return pattern and re.compile(pattern)
    return Rule([re.compile(row) for row in rows], role, compiled(end_file), compiled(end),
                compiled(start_file), compiled(start), compiled(bus), ports)


def handshake(row, instance):
    return [
        rule([row], 'data', end_file=r'handshake_cdc\.sv$', start_file=r'handshake_cdc\.sv$',
             start=r'%s\.held\[\d+\]' % instance, bus=r'(%s)\.held\[' % instance),
        rule([row], 'control', end_file=r'sync_bit\.sv$',
             end=r'%s\.(request_sync|acknowledge_sync|dst_alive_sync)\.stage' % instance),
    ]


# A path goes to the first rule that matches it. A rule names its rows by
# patterns on their Signal text and picks among them by clock pair. It
# matches on the RTL file of the capturing (end) and launching (start) cell
# and on any name of that cell or of the nets on its data pins. A bus pattern
# groups the bits whose skew or width is checked together.
RULES = [
    rule([r'^PLL lock$'], 'level', end_file=r'sync_bit\.sv$',
         end=r'(clocks\.locked_to_osc|registers\.u_pll_locked)\.stage'),
    rule([r'^receive clock beat'], 'level', end_file=r'sync_bit\.sv$',
         end=r'clocks\.g_port\[\d+\]\.beat_sync\.stage'),

    rule([r'^lane words'], 'pointer', end_file=r'sync_bit\.sv$',
         end=r'g_lane\[\d+\]\.phy\.tx\.fabric\.queue\.(wr|rd)_pointer_sync\.stage',
         bus=r'(g_lane\[\d+\]\.phy\.tx\.fabric\.queue\.(wr|rd))_pointer_sync\.stage'),
    rule([r'^lane words'], 'control', end_file=r'sync_bit\.sv$',
         end=r'g_lane\[\d+\]\.phy\.tx\.fabric\.queue\.(wr|rd)_alive_sync\.stage'),
    rule([r'^lane words'], 'memory', start=r'g_lane\[\d+\]\.phy\.tx\.fabric\.queue\.memory',
         bus=r'(g_lane\[\d+\]\.phy\.tx\.fabric\.queue)\.memory'),

    *handshake(r'^transmit mode', r'g_lane\[\d+\]\.phy\.mode_to_tx'),
    *handshake(r'^lane commands', r'g_lane\[\d+\]\.phy\.command_to_rx'),
    *handshake(r'^training result', r'g_lane\[\d+\]\.phy\.result_to_core'),
    *handshake(r'^symbol error count', r'g_lane\[\d+\]\.phy\.errors_to_core'),
    *handshake(r'^register request', r'host_spi\.u_request'),
    *handshake(r'^register answer', r'host_spi\.u_answer'),

    rule([r'^INIT3 count reached', r'^in sync, data seen'], 'level', end_file=r'sync_bit\.sv$',
         end=r'g_lane\[\d+\]\.phy\.status_to_core\.stage'),
    rule([r'^loss of signal, error burst'], 'level', end_file=r'sync_bit\.sv$',
         end=r'g_lane\[\d+\]\.phy\.toggles_to_core\.stage'),
    rule([r'^last INIT type'], 'skew', end_file=r'sync_bit\.sv$',
         end=r'g_lane\[\d+\]\.phy\.init_type_to_core\.stage',
         bus=r'(g_lane\[\d+\]\.phy)\.init_type_to_core\.stage'),
    rule([r'^lane active'], 'level', end_file=r'sync_bit\.sv$',
         end=r'g_lane\[\d+\]\.phy\.active_to_rx\.stage'),
    rule([r'^receive reset state', r'^transmit reset state'], 'level', end_file=r'sync_bit\.sv$',
         end=r'g_lane\[\d+\]\.phy\.reset_to_core\.stage'),

    rule([r'^deskew write pointer'], 'pointer', end_file=r'sync_bit\.sv$',
         end=r'g_port\[\d+\]\.multilane\.g_lane\[\d+\]\.deskew\.write_sync\.stage',
         bus=r'(g_port\[\d+\]\.multilane\.g_lane\[\d+\]\.deskew)\.write_sync\.stage'),
    rule([r'^deskew read pointer'], 'pointer', end_file=r'sync_bit\.sv$',
         end=r'g_port\[\d+\]\.multilane\.g_lane\[\d+\]\.deskew\.read_sync\.stage',
         bus=r'(g_port\[\d+\]\.multilane\.g_lane\[\d+\]\.deskew)\.read_sync\.stage'),
    rule([r'^deskew write side ready'], 'level', end_file=r'sync_bit\.sv$',
         end=r'g_port\[\d+\]\.multilane\.write_ready_sync\.stage'),

    rule([r'^SCK, CS_N, MOSI'], 'level', end_file=r'sync_bit\.sv$', end=r'host_spi\.u_pins\.stage'),
    rule([r'^core ready'], 'level', end_file=r'sync_bit\.sv$', end=r'host_spi\.u_ready\.stage'),
    rule([r'^transmit phase request'], 'level', end_file=r'sync_bit\.sv$',
         end=r'clocks\.phase_hold_to_osc\.stage'),
    rule([r'^transmit held'], 'level', end_file=r'sync_bit\.sv$', end=r'clocks\.held_to_core\.stage'),
    rule([r'^core reset request'], 'level', end_file=r'reset_sync\.sv$', end=r'clocks\.core_reset\.',
         start_file=r'regs/spi_slave\.sv$'),

    rule([r'^divider and gearing resets', r'^transmit gearing reset'], 'level',
         ports={('IOLOGIC', 'LSR'), ('CLKDIVF', 'RST'), ('ECLKSYNCB', 'STOP')}),

    rule([r'^reset releases$'], 'level', end_file=r'reset_sync\.sv$', ports={('TRELLIS_FF', 'LSR')}),
]

RESET_NOTE = r'Reset releases are not listed one by one'

# block RAMs written and read in different clocks carry their data inside the
# RAM, where no routed net crosses, and belong to the deskew FIFOs only
DUAL_CLOCK_RAMS = re.compile(r'^g_port\[\d+\]\.multilane\.g_lane\[\d+\]\.deskew\.ram\.')

NOTE = (
    'Delays are the slow-corner maxima of the SDF that nextpnr-ecp5 writes from the routed design: '
    'clock-to-out of the launching register, routing and logic up to the capture pin, and the setup '
    'time of that pin. Nets counts the capture pins. Data is the latest handshake data bit, which the '
    'bound applies to. Skew is the latest slow-corner arrival minus the '
    'earliest fast-corner arrival at the first synchronizer stage over the bits of one bus, with the '
    'clock-to-out of each launching register and the clock insertion delay of both registers. '
    'The largest clock insertion delay in the SDF on these paths is %.2f ns. nextpnr-ecp5 gives every '
    'arc of a global clock zero delay, so skew and data each include %.2f ns for the two clock trees, '
    'the device figure of the clock tree model in the budgets for each, and are held against the '
    'bound with it. Worst and the latest arrivals below leave it out. '
    'LUT RAM data is timed from the RAM output, because nextpnr has no arc from the write clock to '
    'that output, and has no bound here.'
)


def main():
    parser = argparse.ArgumentParser(description='routed bounds of the clock-domain crossings')
    parser.add_argument('run', help='place-and-route directory holding routed.json and nextpnr.log')
    parser.add_argument('--out', help='directory for the SDF (default build/crossings/<run name>)')
    parser.add_argument('--sdf', help='SDF already written by nextpnr-ecp5 from this routed.json')
    parser.add_argument('--clocking', default=os.path.join(ROOT, 'doc', 'clocking.rst'))
    parser.add_argument('--budgets', default=os.path.join(ROOT, 'doc', 'budgets.rst'))
    parser.add_argument('--lpf', help='pin constraints for the SDF run (default: as in routed.json)')
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    problems = []
    try:
        clocks, rows = parse_clocking(arguments.clocking, problems)
        allowance = tree_allowance(arguments.budgets)
        routed = os.path.join(arguments.run, 'routed.json')
        logged = parse_log(os.path.join(arguments.run, 'nextpnr.log'))
        design = Design(routed)
        sdf = arguments.sdf or write_sdf(design, routed, arguments)
        timing = Timing(sdf)
        crossings = Crossings(design, timing)
        paths = crossings.find()
    except (Failure, OSError, ValueError, KeyError) as error:
        print('crossings: FAIL: %s' % error)
        return 1

    check_routing(design, paths, problems)
    check_first_stages(design, paths, problems)
    check_block_rams(design, problems)
    cross_check(paths, logged, problems)
    report(paths, rows, clocks, allowance, design, problems)
    print()
    print(NOTE % (crossings.largest_insertion / 1000.0, allowance))
    print()

    for problem in problems:
        print('FAIL  %s' % problem)
    if problems:
        print('crossings: FAIL (%d problems)' % len(problems))
        return 1
    print('crossings: pass')
    return 0


# clocking reference

Row = collections.namedtuple('Row', 'signal source destination method kind clock')


def parse_clocking(path, problems):
    with open(path) as handle:
        lines = handle.read().split('\n')

    sections = {}
    for number in range(1, len(lines)):
        if re.fullmatch(r'-{3,}', lines[number]) and lines[number - 1].strip():
            sections[lines[number - 1].strip()] = number + 1
    for name in ('Clocks', 'Crossings'):
        if name not in sections:
            raise Failure('%s: no section "%s"' % (path, name))

    clocks = {}
    for cells in simple_table(lines, sections['Clocks'], path):
        match = re.fullmatch(r'([\d.]+) MHz', cells[2])
        if not match:
            raise Failure('%s: clock %s has no frequency in MHz: %r' % (path, cells[0], cells[2]))
        clocks[re.sub(r'\[\w+\]$', '', cells[0])] = 1000.0 / float(match.group(1))

    rows = []
    for cells in simple_table(lines, sections['Crossings'], path):
        if len(cells) != 4:
            raise Failure('%s: the crossings table has %d columns, not 4' % (path, len(cells)))
        signal, pair, method, bound = cells
        clock_pair = [part.strip() for part in pair.split(',')]
        if len(clock_pair) != 2 or not all(clock_pair):
            problems.append('clocking table row "%s": "From, to" is %r, not two clocks' % (signal, pair))
            continue
        kind = bound_kind(bound)
        if kind is None:
            problems.append('clocking table row "%s": bound %r is not understood' % (signal, bound))
            continue
        rows.append(Row(signal, clock_pair[0], clock_pair[1], method, *kind))

    following = [start for start in sections.values() if start > sections['Crossings']]
    text = ' '.join(lines[sections['Crossings']:min(following) - 2 if following else len(lines)])
    if re.search(RESET_NOTE, text):
        rows.append(Row('reset releases', 'any', 'any', 'reset_sync', 'level', None))
    return clocks, rows


def simple_table(lines, start, path):
    number = start
    while number < len(lines) and not re.fullmatch(r'=+( +=+)+', lines[number].strip()):
        if re.fullmatch(r'-{3,}', lines[number]):
            break
        number += 1
    if number >= len(lines) or not lines[number].strip().startswith('='):
        raise Failure('%s: no table after line %d' % (path, start))
    border = lines[number].rstrip()
    columns = [match.span() for match in re.finditer(r'=+', border)]

    # a line with an empty first column continues the row above, as in reST
    rows = []
    borders = 0
    number += 1
    while True:
        if number >= len(lines):
            raise Failure('%s: table from line %d is not closed' % (path, start))
        line = lines[number].rstrip()
        number += 1
        if line == border:
            borders += 1
            if borders == 1:
                rows = []
                continue
            return rows
        if not line.strip():
            continue
        cells = []
        for index, (left, right) in enumerate(columns):
            if index + 1 < len(columns):
                cells.append(line[left:columns[index + 1][0]].strip())
                if line[right:columns[index + 1][0]].strip():
                    raise Failure('%s:%d: text between table columns' % (path, number))
            else:
                cells.append(line[left:].strip())
        if line[:columns[0][0]].strip():
            raise Failure('%s:%d: text left of the table' % (path, number))
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [(old + ' ' + new).strip() for old, new in zip(rows[-1], cells)]


# nextpnr-ecp5 times no global clock tree, so the device figure of the clock
# tree model is allowed for the launching tree and again for the capturing one
def tree_allowance(path):
    with open(path) as handle:
        lines = handle.read().split('\n')
    start = None
    for number in range(1, len(lines)):
        if lines[number - 1].strip() == 'Clock tree model' and re.fullmatch(r'[-~^]{3,}', lines[number]):
            start = number + 1
    if start is None:
        raise Failure('%s: no section "Clock tree model"' % path)
    for cells in simple_table(lines, start, path):
        if cells[0] == 'device':
            value = re.fullmatch(r'(\d+) \(a\)', cells[-1])
            if not value:
                raise Failure('%s: clock tree row %r is not understood' % (path, ' | '.join(cells)))
            return 2 * int(value.group(1)) / 1000.0
    raise Failure('%s: the clock tree table has no row "device"' % path)


def bound_kind(bound):
    text = re.sub(r'\s*\([^)]*\)', '', bound)
    match = re.fullmatch(r'(?:pointer )?bit skew below one (\S+) period', text)
    if match:
        return 'skew', match.group(1)
    match = re.fullmatch(r'data held, below one (\S+) period', text)
    if match:
        return 'held', match.group(1)
    if re.fullmatch(r'level(, changes every \d+ \S+ cycles)?|events at least \d+ \S+ cycles apart'
                    r'|each level at least \d+ ns|held \d+ \S+ cycles|STOP high while they change', text):
        return 'level', None
    return None


def clock_pattern(name):
    if name == 'any':
        return re.compile(r'.+$')
    return re.compile(re.escape(name).replace(r'\[p\]', r'\[\d+\]') + r'$')


# routed design

class Design:
    def __init__(self, path):
        with open(path) as handle:
            netlist = json.load(handle)
        tops = [module for module in netlist.get('modules', {}).values()
                if str(module.get('attributes', {}).get('top', '0')).strip('0 ')]
        if len(tops) != 1:
            raise Failure('%s: expected one top module, found %d' % (path, len(tops)))
        top = tops[0]
        self.settings = top.get('settings', {})
        if str(self.settings.get('route', '')).strip().lstrip('0') != '1':
            raise Failure('%s: the design is not routed' % path)
        self.cells = top['cells']

        self.names = collections.defaultdict(list)
        self.routing = {}
        for name, net in top['netnames'].items():
            for bit in net['bits']:
                if isinstance(bit, int):
                    self.names[bit].append(name)
                    if net.get('attributes', {}).get('ROUTING', '').strip():
                        self.routing[bit] = True

        self.driver = {}
        self.users = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell['connections'].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell['port_directions'][port] == 'output':
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))
        self.clocks = {}

    def net(self, cell, port):
        bits = self.cells[cell]['connections'].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return '$bit%s' % bit
        return min(names, key=lambda name: (name.count('$'), len(name), name))

    def clock(self, bit):
        if bit not in self.clocks:
            self.clocks[bit] = self.find_clock(bit)
        return self.clocks[bit]

    def find_clock(self, bit):
        source = self.driver.get(bit)
        if source is None:
            raise Failure('clock net %s has no driver' % self.net_name(bit))
        cell = self.cells[source[0]]
        if cell['type'] == 'DCCA':
            name = self.net_name(self.net(source[0], 'CLKI'))
        elif cell['type'] == 'TRELLIS_IO':
            name = self.net_name(bit)
        elif cell['type'] in ('TRELLIS_ECLKBUF', 'ECLKSYNCB', 'ECLKBRIDGECS'):
            return 'eclk'
        elif (cell['type'], source[1]) in CLOCK_SOURCES:
            return '%s.%s' % source
        else:
            raise Failure('clock net %s comes from %s.%s, not from a clock buffer or pin'
                          % ((self.net_name(bit),) + source))
        name = re.sub(r'\$TRELLIS_IO_IN$', '', name)
        return CLOCK_ALIASES.get(name, name)

    def source_file(self, cell):
        return self.cells[cell]['attributes'].get('src', '').split('|')[0].split(':')[0]

    def side_names(self, cell):
        names = {cell}
        for port, bits in self.cells[cell]['connections'].items():
            if port not in CONTROL_PORTS:
                for bit in bits:
                    if isinstance(bit, int):
                        names.update(self.names.get(bit, ()))
        return names


def write_sdf(design, routed, arguments):
    out = arguments.out or os.path.join(ROOT, 'build', 'crossings',
                                        os.path.basename(os.path.normpath(arguments.run)))
    os.makedirs(out, exist_ok=True)
    sdf = os.path.join(out, 'routed.sdf')
    settings = design.settings
    device = DEVICE_FLAGS.get(settings.get('arch.type', ''))
    if device is None or 'arch.package' not in settings or 'arch.speed' not in settings:
        raise Failure('%s: no device settings in the routed design' % routed)
    command = ['nextpnr-ecp5', device, '--package', settings['arch.package'],
               '--speed', str(settings['arch.speed']).strip(), '--json', routed]
    lpf = arguments.lpf or settings.get('input/lpf')
    if lpf:
        if not os.path.isabs(lpf) and not os.path.exists(lpf):
            lpf = os.path.join(ROOT, lpf)
        command += ['--lpf', lpf]

    # load the placement and routing as written and time them, nothing else
    command += ['--no-pack', '--no-place', '--no-route', '--sdf', sdf, '--log', sdf + '.log']
    if os.path.exists(sdf):
        os.remove(sdf)
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not os.path.exists(sdf):
        raise Failure('nextpnr-ecp5 wrote no SDF (exit %d): %s'
                      % (result.returncode, result.stderr.strip()[-400:]))
    return sdf


class Timing:
    def __init__(self, path):
        self.interconnect = {}
        self.paths = collections.defaultdict(dict)
        self.checks = collections.defaultdict(dict)

        value = r'\((\d+):\d+:(\d+)\) \(\d+:\d+:\d+\)'
        interconnect = re.compile(r'\(INTERCONNECT (\S+) (\S+) %s\)$' % value)
        iopath = re.compile(r'\(IOPATH (\S+) (\S+) %s\)$' % value)
        setuphold = re.compile(r'\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) '
                               r'\(\d+:\d+:(\d+)\) \(\d+:\d+:(\d+)\)\)$')
        instance = re.compile(r'\(INSTANCE ?(.*)\)$')
        fixed = re.compile(r'\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$|\)$|\(DIVIDER /\)$'
                           r'|\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$|\(CELLTYPE "\w+"\)$')
        current = None
        timescale = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                match = interconnect.match(line)
                if match:
                    key = (split_reference(match.group(1)), split_reference(match.group(2)))
                    self.interconnect[key] = (int(match.group(3)), int(match.group(4)))
                    continue
                match = iopath.match(line)
                if match:
                    self.paths[current][(match.group(1), match.group(2))] = \
                        (int(match.group(3)), int(match.group(4)))
                    continue
                match = setuphold.match(line)
                if match:
                    self.checks[current][match.group(1)] = (match.group(2), int(match.group(3)))
                    continue
                match = instance.match(line)
                if match:
                    current = unescape(match.group(1))
                    continue
                if line == '(TIMESCALE 1ps)':
                    timescale = True
                    continue
                if not fixed.match(line):
                    raise Failure('%s:%d: line not understood: %s' % (path, number, line[:120]))
        if not timescale:
            raise Failure('%s: no TIMESCALE 1ps' % path)
        if not self.interconnect:
            raise Failure('%s: no INTERCONNECT delays' % path)


def unescape(text):
    return re.sub(r'\\(.)', r'\1', text)


def split_reference(reference):
    index = len(reference) - 1
    while index > 0 and not (reference[index] == '/' and reference[index - 1] != '\\'):
        index -= 1
    if index <= 0:
        raise Failure('SDF reference without a port: %s' % reference)
    return unescape(reference[:index]), unescape(reference[index + 1:])


def parse_log(path):
    with open(path) as handle:
        text = handle.read()
    if 'Routing complete.' not in text:
        raise Failure('%s: no completed routing' % path)
    routed = text[text.rindex('Routing complete.'):]
    delays = {}
    for line in routed.split('\n'):
        if 'Max delay' not in line:
            continue
        match = re.search(r'Max delay (\S.*?)\s+-> (\S.*?)\s*: (\d+\.\d+) ns$', line)
        if not match:
            raise Failure('%s: line not understood: %s' % (path, line.strip()))
        delays[(match.group(1), match.group(2))] = float(match.group(3))
    return delays


# crossing paths

Launch = collections.namedtuple('Launch', 'clock event delay clock_bit')
Capture = collections.namedtuple('Capture', 'clock event setup clock_bit')
Path = collections.namedtuple('Path', 'start end launch capture launch_event capture_event '
                                      'arrival earliest setup data via')


class Crossings:
    def __init__(self, design, timing):
        self.design = design
        self.timing = timing
        self.largest_insertion = 0
        cells = design.cells
        for name in list(timing.paths) + list(timing.checks):
            if name and name not in cells:
                raise Failure('SDF instance %s is not in the routed design' % name)

        # launch points: register outputs, LUT RAM contents, PLL lock, input pins
        self.launches = collections.defaultdict(list)
        self.arcs = collections.defaultdict(list)
        self.fanin = collections.defaultdict(list)
        for name, paths in timing.paths.items():
            clock_ports = CLOCK_PORTS | {port for port, _ in timing.checks.get(name, {}).values()}
            for (input_port, output_port), delay in paths.items():
                bit = design.net(name, input_port)
                if input_port in clock_ports:
                    if bit is not None:
                        self.launches[(name, output_port)].append(
                            Launch(design.clock(bit), 'posedge ' + design.net_name(bit), delay, bit))
                else:
                    self.arcs[(name, input_port)].append(((name, output_port), delay))
                    self.fanin[(name, output_port)].append(((name, input_port), delay))
        for name, cell in cells.items():
            bit = design.net(name, 'WCK')
            if cell['type'] == 'TRELLIS_COMB' and bit is not None:
                self.launches[(name, 'F')].append(Launch(design.clock(bit), None, (0, 0), bit))
            if cell['type'] == 'EHXPLLL' and design.net(name, 'LOCK') is not None:
                self.launches[(name, 'LOCK')].append(Launch('PLL', None, (0, 0), None))
            if cell['type'] == 'TRELLIS_IO' and design.net(name, 'O') is not None:
                self.launches[(name, 'O')].append(Launch('pins', '<async>', (0, 0), None))

        # capture points: checked register inputs and asynchronous clock controls
        self.captures = {}
        for name, checks in timing.checks.items():
            for port, (clock_port, setup) in checks.items():
                if design.net(name, port) is None:
                    continue
                if cells[name]['type'] == 'IOLOGIC' and port in CAPTURE_PINS:
                    continue
                bit = design.net(name, clock_port)
                if bit is None:
                    raise Failure('%s.%s is checked against an unconnected clock' % (name, port))
                clock = design.clock(bit)
                if cells[name]['type'] == 'IOLOGIC' and port == 'LSR':
                    clock = 'eclk'
                self.captures[(name, port)] = Capture(clock, 'posedge ' + design.net_name(bit),
                                                      setup, bit)
        for name, cell in cells.items():
            for port in ('STOP', 'RST'):
                if (cell['type'], port) in (('ECLKSYNCB', 'STOP'), ('CLKDIVF', 'RST')) \
                        and design.net(name, port) is not None:
                    self.captures[(name, port)] = Capture('eclk', None, 0, None)

        for (source, sink), delay in timing.interconnect.items():
            self.fanin[sink].append((source, delay))

    def fanout(self, node):
        name, port = node
        if self.design.cells[name]['port_directions'].get(port) != 'output':
            return self.arcs.get(node, [])
        bit = self.design.net(name, port)
        result = []
        for user in self.design.users.get(bit, ()) if bit is not None else ():
            delay = self.timing.interconnect.get((node, user))
            if delay is None:
                if user in self.captures or user in self.arcs:
                    raise Failure('no SDF delay for %s.%s -> %s.%s' % (node + user))
                continue
            result.append((user, delay))
        return result

    def find(self):
        # launch clocks reaching each pin
        reach = collections.defaultdict(set)
        work = collections.deque()
        for node, sources in self.launches.items():
            reach[node].update(source.clock for source in sources)
            work.append(node)
        while work:
            node = work.popleft()
            for target, _ in self.fanout(node):
                if not reach[node] <= reach[target]:
                    reach[target] |= reach[node]
                    work.append(target)

        paths = []
        for end, capture in sorted(self.captures.items()):
            foreign = {clock for clock in reach.get(end, ()) if clock != capture.clock}
            if not foreign:
                continue
            capture_clock = self.insertion(end[0], capture.clock_bit)
            for (start, launch), (latest, earliest, via) in self.cone(end, foreign).items():
                launch_clock = self.insertion(start[0], launch.clock_bit)
                paths.append(Path(
                    start, end, launch.clock, capture.clock, launch.event, capture.event,
                    (launch_clock[1] + launch.delay[1] + latest - capture_clock[0]) / 1000.0,
                    (launch_clock[0] + launch.delay[0] + earliest - capture_clock[1]) / 1000.0,
                    capture.setup / 1000.0, (launch.delay[1] + latest + capture.setup) / 1000.0, via))
        return paths

    def cone(self, end, foreign):
        # latest and earliest arrival from each foreign launch point at the pin
        members = set()
        stack = [end]
        while stack:
            node = stack.pop()
            if node in members:
                continue
            members.add(node)
            stack.extend(source for source, _ in self.fanin.get(node, ()))

        distance = {end: (0, 0, ())}
        trail = set()

        def to_end(node):
            if node in distance:
                return distance[node]
            if node in trail:
                raise Failure('combinational loop through %s.%s' % node)
            trail.add(node)
            latest = earliest = via = None
            for target, delay in self.fanout(node):
                if target not in members:
                    continue
                found = to_end(target)
                if found is None:
                    continue
                if latest is None or delay[1] + found[0] > latest:
                    latest = delay[1] + found[0]
                    via = found[2] if target[0] == node[0] else (target,) + found[2]
                if earliest is None or delay[0] + found[1] < earliest:
                    earliest = delay[0] + found[1]
            trail.discard(node)
            distance[node] = None if latest is None else (latest, earliest, via)
            return distance[node]

        result = {}
        for node in members:
            for launch in self.launches.get(node, ()):
                if launch.clock in foreign:
                    found = to_end(node)
                    if found is not None:
                        result[(node, launch)] = found
        return result

    def insertion(self, cell, bit):
        if bit is None:
            return (0, 0)
        ports = [port for port, bits in self.design.cells[cell]['connections'].items()
                 if bits and bits[0] == bit]
        source = self.design.driver.get(bit)
        delays = [self.timing.interconnect.get((source, (cell, port))) for port in ports]
        if not delays or None in delays:
            raise Failure('no SDF delay for the clock of %s' % cell)
        self.largest_insertion = max(self.largest_insertion, max(delay[1] for delay in delays))
        return (min(delay[0] for delay in delays), max(delay[1] for delay in delays))


def check_routing(design, paths, problems):
    unrouted = set()
    for path in paths:
        for pin in path.via:
            bit = design.net(*pin)
            if bit is not None and bit not in design.routing:
                unrouted.add(design.net_name(bit))
    for name in sorted(unrouted):
        problems.append('net %s on a crossing has no routing in the routed design' % name)


def check_first_stages(design, paths, problems):
    # every first stage of a sync_bit must be reached from another clock
    ends = {path.end[0] for path in paths}
    alone = collections.Counter()
    for name, cell in design.cells.items():
        if cell['type'] != 'TRELLIS_FF' or not design.source_file(name).endswith('sync_bit.sv'):
            continue
        clock = design.clock(design.net(name, 'CLK'))
        for port in ('M', 'DI'):
            source = design.driver.get(design.net(name, port))
            if source is None or name in ends:
                continue
            if design.cells[source[0]]['type'] == 'TRELLIS_FF' \
                    and design.source_file(source[0]).endswith('sync_bit.sv') \
                    and design.clock(design.net(source[0], 'CLK')) == clock:
                continue
            alone[generic(name)] += 1
    for name, count in sorted(alone.items()):
        problems.append('%d synchronizer first stages at %s see no other clock' % (count, name))


def check_block_rams(design, problems):
    for name, cell in sorted(design.cells.items()):
        if cell['type'] != 'DP16KD':
            continue
        clocks = {design.clock(design.net(name, port)) for port in ('CLKA', 'CLKB')
                  if design.net(name, port) is not None}
        if len(clocks) > 1 and not DUAL_CLOCK_RAMS.match(name):
            problems.append('block RAM %s is clocked by %s and is no deskew FIFO'
                            % (name, ' and '.join(sorted(clocks))))


def cross_check(paths, logged, problems):
    # the arcs read here must give nextpnr's own cross-domain maxima, which
    # leave out the clock insertion delays
    computed = {}
    for path in paths:
        if path.launch_event and path.capture_event and path.launch_event != path.capture_event:
            key = (path.launch_event, path.capture_event)
            computed[key] = max(computed.get(key, 0), path.data)
    for key, value in sorted(computed.items()):
        if key not in logged:
            problems.append('the nextpnr log has no maximum for %s -> %s (here %.2f ns)' % (key + (value,)))
        elif abs(logged[key] - value) > 0.011:
            problems.append('maximum %s -> %s is %.2f ns in the nextpnr log and %.2f ns here'
                            % (key + (logged[key], value)))
    for key, value in sorted(logged.items()):
        if key not in computed and key[1] != '<async>':
            problems.append('the nextpnr log has %s -> %s (%.2f ns) but no crossing was found there'
                            % (key + (value,)))


# rows

def classify(path, design):
    end_cell, end_port = path.end
    start_cell = path.start[0]
    end_type = design.cells[end_cell]['type']
    names = {}

    def side(cell):
        if cell not in names:
            names[cell] = design.side_names(cell)
        return names[cell]

    for entry in RULES:
        if entry.ports is not None and (end_type, end_port) not in entry.ports:
            continue
        if entry.end_file and not entry.end_file.search(design.source_file(end_cell)):
            continue
        if entry.start_file and not entry.start_file.search(design.source_file(start_cell)):
            continue
        if entry.end and not any(entry.end.search(name) for name in side(end_cell)):
            continue
        if entry.start and not any(entry.start.search(name) for name in side(start_cell)):
            continue
        if entry.role == 'memory' and design.cells[start_cell]['type'] != 'TRELLIS_COMB':
            continue
        # bits whose bus name is not clear share one bus, which can only widen it
        bus = None
        if entry.bus:
            cell = start_cell if entry.role in ('data', 'memory') else end_cell
            keys = {match.group(1) for match in map(entry.bus.search, side(cell)) if match}
            bus = keys.pop() if len(keys) == 1 else 'unnamed bus'
        return entry, bus
    return None, None


def pair_matches(row, path, role):
    source, destination = clock_pattern(row.source), clock_pattern(row.destination)
    if source.match(path.launch) and destination.match(path.capture):
        return True
    # a handshake or FIFO returns its acknowledge and read pointer the other way
    two_way = re.search(r'handshake|FIFO|Gray pointers', row.method)
    return bool(two_way and role in ('control', 'pointer')
                and source.match(path.capture) and destination.match(path.launch))


def report(paths, rows, clocks, allowance, design, problems):
    members = {id(row): [] for row in rows}
    unlisted = collections.Counter()
    for path in paths:
        entry, bus = classify(path, design)
        if entry is None:
            unlisted[(path.launch, path.capture, generic(path.end[0]), '')] += 1
            continue
        candidates = [row for row in rows if any(pattern.search(row.signal) for pattern in entry.rows)]
        chosen = [row for row in candidates if pair_matches(row, path, entry.role)]
        if not chosen:
            wanted = ', '.join('"%s"' % row.signal for row in candidates) or \
                ' or '.join('/%s/' % pattern.pattern for pattern in entry.rows)
            unlisted[(path.launch, path.capture, generic(path.end[0]),
                      'no row of ' + wanted + ' has this clock pair')] += 1
            continue
        members[id(chosen[0])].append((path, entry.role, bus))

    print('%-30s %-20s %5s %9s %8s %8s %9s  %s' % ('row', 'from, to', 'nets', 'worst ns', 'skew ns',
                                                  'data ns', 'bound ns', 'result'))
    for row in rows:
        result, worst, skew, data, bound = judge(row, members[id(row)], clocks, allowance, problems)
        print('%-30s %-20s %5d %9s %8s %8s %9s  %s' % (
            row.signal[:30], (row.source + ', ' + row.destination)[:20],
            len({path.end for path, _, _ in members[id(row)]}), figure(worst), figure(skew),
            figure(data), figure(bound), result))

    if unlisted:
        print()
        print('Crossings in no row of the clocking table:')
        for (launch, capture, end, note), count in sorted(unlisted.items()):
            print('  %4d  %s -> %s at %s%s' % (count, launch, capture, end, ', %s' % note if note else ''))
        problems.append('%d crossing paths are in no row of the clocking table'
                        % sum(unlisted.values()))
    print()
    print('Latest arrival in each row:')
    for row in rows:
        if members[id(row)]:
            path = max((path for path, _, _ in members[id(row)]), key=lambda path: path.arrival + path.setup)
            print('  %-30s %5.2f ns  %s -> %s.%s' % (row.signal[:30], path.arrival + path.setup,
                                                     generic(path.start[0]), generic(path.end[0]),
                                                     path.end[1]))


def figure(value):
    return '-' if value is None else '%.2f' % value


def generic(name):
    name = re.sub(r'_(TRELLIS|LUT4|CCU2|DPRAM)\w*$', '', re.sub(r'_(TRELLIS|LUT4|CCU2C)_.*', '', name))
    return re.sub(r'\[\d+\]', '[*]', name)


def judge(row, members, clocks, allowance, problems):
    if not members:
        problems.append('row "%s": no crossing found' % row.signal)
        return 'FAIL', None, None, None, None
    failures = []
    worst = max(path.arrival + path.setup for path, _, _ in members)
    bound = None
    if row.kind in ('skew', 'held'):
        bound = clocks.get(re.sub(r'\[\w+\]$', '', row.clock))
        if bound is None:
            problems.append('row "%s": %s is not in the Clocks table' % (row.signal, row.clock))
            return 'FAIL', worst, None, None, None
    width = re.search(r'(\d+) bits', row.signal)
    width = int(width.group(1)) if width else None

    buses = collections.defaultdict(list)
    for path, role, bus in members:
        if role in ('pointer', 'skew', 'data', 'memory'):
            buses[(role, bus)].append(path)
    roles = {role for role, _ in buses}
    counted = 'data' if 'data' in roles else 'memory' if 'memory' in roles else None

    skew = data = None
    for (role, bus), bits in sorted(buses.items(), key=lambda item: str(item[0])):
        if role in ('pointer', 'skew'):
            sources = collections.Counter(path.end for path in bits)
            for end, count in sorted(sources.items()):
                if count != 1:
                    failures.append('%s: %s.%s is fed by %d registers' % (bus, end[0], end[1], count))
            routed = max(path.arrival for path in bits) - min(path.earliest for path in bits)
            spread = routed + allowance
            skew = spread if skew is None else max(skew, spread)
            if row.kind == 'skew' and spread >= bound:
                failures.append('%s: bit skew %.2f ns (%.2f routed, %.2f clock trees), bound %.2f ns'
                                % (bus, spread, routed, allowance, bound))
            if width and counted is None and len(sources) != width:
                failures.append('%s: %d bits cross, the row states %d' % (bus, len(sources), width))
        elif role == counted:
            count = len({path.start for path in bits})
            if width and count != width:
                failures.append('%s: %d data bits cross, the row states %d' % (bus, count, width))
            if role == 'data' and row.kind == 'held':
                routed = max(path.arrival + path.setup for path in bits)
                late = routed + allowance
                data = late if data is None else max(data, late)
                if late >= bound:
                    failures.append('%s: data delay %.2f ns (%.2f routed, %.2f clock trees), bound %.2f ns'
                                    % (bus, late, routed, allowance, bound))
    if row.kind == 'skew' and skew is None:
        failures.append('no bus found to measure the skew of')
    if row.kind == 'held' and 'data' not in roles:
        failures.append('no handshake data found')
    for failure in failures:
        problems.append('row "%s": %s' % (row.signal, failure))
    return ('FAIL' if failures else 'pass'), worst, skew, data, bound


if __name__ == '__main__':
    sys.exit(main())
