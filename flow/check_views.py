#!/usr/bin/env python3
"""Checks of the hand-off views: check_views.py lef|liberty|pin-order ... (--help for each)"""
import argparse
import re
import sys

FAILS = []


def report(name, good, detail):
    print('check %s: %s %s' % (name, 'ok' if good else 'FAIL', detail))
    if not good:
        FAILS.append(name)


def listed(names, most=6):
    names = sorted(names)
    more = ' and %d more' % (len(names) - most) if len(names) > most else ''
    return ', '.join(names[:most]) + more


def summary(*items):
    return '; '.join('%d %s: %s' % (len(names), label, listed(names, 3)) for label, names in items if names)


def read_text(name, path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        report(name, False, 'cannot read %s: %s' % (path, error.strerror))
        return None


# DEF

ORIENT = {'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'E': (0, 1, -1, 0), 'W': (0, -1, 1, 0),
          'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1), 'FE': (0, 1, 1, 0), 'FW': (0, -1, -1, 0)}


def placed_box(box, x, y, orient):
    a, b, c, d = ORIENT[orient]
    xs = [x + a * px + b * py for px, py in ((box[0], box[1]), (box[2], box[3]))]
    ys = [y + c * px + d * py for px, py in ((box[0], box[1]), (box[2], box[3]))]
    return (min(xs), min(ys), max(xs), max(ys))


# die and ports in microns, and with nets the cell pins on each port's net
def read_def(path, nets=False):
    design = {'die': None, 'ports': {}, 'masters': {}, 'nets': {}, 'bad': []}
    try:
        file = open(path)
    except OSError as error:
        design['bad'].append('cannot read %s: %s' % (path, error.strerror))
        return design
    dbu = 1000.0
    section = None
    statement = ''
    port_nets = {}
    with file:
        for line in file:
            word = line.split(None, 1)[0] if line.strip() else ''
            if section is None:
                if word == 'UNITS':
                    dbu = float(line.split()[3])
                elif word == 'DIEAREA':
                    values = [float(v) / dbu for v in re.findall(r'-?\d+', line)]
                    design['die'] = (values[0], values[1], values[2], values[3])
                elif word in ('PINS', 'COMPONENTS', 'NETS'):
                    section = word
                    statement = ''
                    if word == 'NETS' and not nets:
                        break
                    if word == 'COMPONENTS' and not nets:
                        section = 'skip'
                continue
            if word == 'END':
                if statement:
                    take_statement(section, statement, design, dbu, port_nets)
                statement = ''
                section = None
                if line.split()[1:2] == ['NETS']:
                    break
                continue
            if section == 'skip':
                continue
            if word == '-':
                if statement:
                    take_statement(section, statement, design, dbu, port_nets)
                statement = line
            elif section != 'NETS':
                statement += line
            elif statement and '+' not in statement and ';' not in statement:
                statement += line
    if nets:
        for name, net in port_nets.items():
            design['nets'][name] = design['nets'].pop(('net', net), [])
        design['nets'] = {name: pins for name, pins in design['nets'].items() if not isinstance(name, tuple)}
    if design['die'] is None:
        design['bad'].append('no DIEAREA in %s' % path)
    if not design['ports']:
        design['bad'].append('no PINS in %s' % path)
    return design


def take_statement(section, text, design, dbu, port_nets):
    if section == 'PINS':
        name = text.split()[1]
        head = re.search(r'\+ NET (\S+)', text)
        use = re.search(r'\+ USE (\w+)', text)
        direction = re.search(r'\+ DIRECTION (\w+)', text)
        shapes = []
        # a pin may have several ports, each with its shapes and its place
        for port in re.split(r'\+ PORT', text)[1:] or [text]:
            place = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *box in re.findall(r'\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                shape = placed_box([int(v) for v in box], x, y, orient)
                shapes.append((layer, tuple(v / dbu for v in shape)))
        if not shapes:
            design['bad'].append('pin %s has no placed shape' % name)
        design['ports'][name] = {'use': use.group(1) if use else 'SIGNAL',
                                 'direction': direction.group(1) if direction else '',
                                 'shapes': shapes}
        if head:
            port_nets[name] = head.group(1)
    elif section == 'COMPONENTS':
        parts = text.split()
        design['masters'][parts[1]] = parts[2]
    elif section == 'NETS':
        name = text.split()[1]
        body = re.split(r'\s\+\s|;', text, 1)[0]
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body)
        if any(inst == 'PIN' for inst, _ in pins):
            design['nets'][('net', name)] = [(inst, pin) for inst, pin in pins if inst != 'PIN']


def edge_of(box, die, slack=0.005):
    if box[3] >= die[3] - slack:
        return 'north'
    if box[1] <= die[1] + slack:
        return 'south'
    if box[0] <= die[0] + slack:
        return 'west'
    if box[2] >= die[2] - slack:
        return 'east'
    return 'none'


# LEF

def read_lef(text):
    macros = {}
    macro = pin = None
    layer = None
    in_obs = False
    bad = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(';', ' ;').split()
        if not words or words[0].startswith('#'):
            continue
        key = words[0]
        try:
            if key == 'MACRO':
                macro = {'size': None, 'origin': (0.0, 0.0), 'pins': {}, 'obs': {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == 'END' and len(words) > 1 and words[1] in macros:
                macro = None
            elif key == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif key == 'ORIGIN':
                macro['origin'] = (float(words[1]), float(words[2]))
            elif key == 'PIN':
                pin = {'direction': '', 'use': 'SIGNAL', 'gate': [], 'diff': [], 'shapes': []}
                macro['pins'][words[1]] = pin
                in_obs = False
            elif key == 'OBS':
                in_obs = True
                pin = None
            elif key == 'END' and len(words) > 1 and pin is not None and words[1] in macro['pins']:
                pin = None
            elif key == 'END' and in_obs and len(words) == 1:
                in_obs = False
            elif key == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif key == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif key == 'ANTENNAGATEAREA' and pin is not None:
                pin['gate'].append(float(words[1]))
            elif key == 'ANTENNADIFFAREA' and pin is not None:
                pin['diff'].append(float(words[1]))
            elif key == 'LAYER':
                layer = words[1]
            elif key == 'RECT':
                values = [w for w in words[1:] if w not in (';', 'MASK')]
                box = tuple(float(v) for v in values[-4:])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if in_obs:
                    macro['obs'].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin['shapes'].append((layer, box))
        except (IndexError, ValueError):
            bad.append('line %d: %s' % (number, line.strip()))
    return macros, bad


def covers(boxes, area):
    xs = sorted({area[0], area[2]} | {v for b in boxes for v in (b[0], b[2]) if area[0] < v < area[2]})
    ys = sorted({area[1], area[3]} | {v for b in boxes for v in (b[1], b[3]) if area[1] < v < area[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
    return True


def same_box(one, other, tolerance=0.0015):
    return all(abs(a - b) <= tolerance for a, b in zip(one, other))


def check_lef(args):
    text = read_text('lef_read', args.lef)
    design = read_def(args.def_file, nets=bool(args.cell_lef))
    if design['bad']:
        report('def_read', False, '; '.join(design['bad'][:3]))
    if text is None or design['bad']:
        return
    macros, bad = read_lef(text)
    if args.macro not in macros or bad:
        report('lef_read', False, 'no macro %s' % args.macro if not bad else 'unparsed: ' + '; '.join(bad[:3]))
        return
    macro = macros[args.macro]
    die = design['die']
    report('lef_read', True, '%s: %d pins, obstructions on %s' % (args.macro, len(macro['pins']),
                                                                  ', '.join(macro['obs']) or 'no layer'))

    # outline against the die
    if macro['size'] is None:
        report('lef_outline', False, 'no SIZE')
    else:
        left, bottom = 0.0 - macro['origin'][0], 0.0 - macro['origin'][1]
        outline = (left, bottom, left + macro['size'][0], bottom + macro['size'][1])
        detail = 'outline (%.3f %.3f) (%.3f %.3f), die (%.3f %.3f) (%.3f %.3f)' % (outline + die)
        report('lef_outline', same_box(outline, die), detail)

    # signal pins against the DEF's ports
    signals = {n: p for n, p in design['ports'].items() if p['use'] not in ('POWER', 'GROUND')}
    lef_signals = {n: p for n, p in macro['pins'].items() if p['use'] not in ('POWER', 'GROUND')}
    missing = set(signals) - set(lef_signals)
    extra = set(lef_signals) - set(signals)
    differ = []
    edges = {}
    for name in sorted(set(signals) & set(lef_signals)):
        ours, theirs = sorted(signals[name]['shapes']), sorted(lef_signals[name]['shapes'])
        edge = edge_of(ours[0][1], die) if ours else 'none'
        edges[edge] = edges.get(edge, 0) + 1
        lef_edge = edge_of(theirs[0][1], die) if theirs else 'none'
        if len(ours) != len(theirs) or any(a[0] != b[0] or not same_box(a[1], b[1]) for a, b in zip(ours, theirs)):
            differ.append('%s (LEF %s, DEF %s)' % (name, theirs[:1], ours[:1]))
        elif edge == 'none' or lef_edge != edge:
            differ.append('%s off the die edge' % name)
    detail = '%d pins equal in layer, edge and position (%s)' % (
        len(signals) - len(missing) - len(differ), ', '.join('%s %d' % item for item in sorted(edges.items())))
    if missing or extra or differ:
        detail = summary(('not in the LEF', missing), ('not in the DEF', extra), ('differ', differ))
    report('lef_pins', not (missing or extra or differ), detail)

    # obstructions
    for layer in args.blocked:
        boxes = macro['obs'].get(layer, [])
        report('lef_obstruction %s' % layer, bool(boxes) and covers(boxes, die),
               'the die is covered (%d rectangles)' % len(boxes) if boxes and covers(boxes, die)
               else 'the die is not covered (%d rectangles)' % len(boxes))
    for layer in args.free:
        pins = [n for n, p in macro['pins'].items() if any(s[0] == layer for s in p['shapes'])]
        boxes = macro['obs'].get(layer, [])
        report('lef_free %s' % layer, not boxes and not pins,
               'no obstruction or pin' if not boxes and not pins
               else summary(('obstructions', ['%.2f %.2f %.2f %.2f' % box for box in boxes]), ('pins', pins)))

    # supply pins
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = macro['pins'].get(name)
        port = design['ports'].get(name)
        if pin is None or port is None:
            report('lef_supply %s' % name, False, 'missing in the %s' % ('LEF' if pin is None else 'DEF'))
            continue
        layers = {s[0] for s in pin['shapes']}
        ours, theirs = sorted(port['shapes']), sorted(pin['shapes'])
        same = len(ours) == len(theirs) and all(a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(ours, theirs))
        good = pin['use'] == use and layers == {args.supply_layer} and same
        report('lef_supply %s' % name, good, '%d shapes on %s, USE %s, %s the DEF' % (
            len(theirs), ', '.join(sorted(layers)), pin['use'], 'equal to' if same else 'not equal to'))

    if args.cell_lef:
        check_antenna(args, macro, design)


def check_antenna(args, macro, design):
    cells = {}
    for path in args.cell_lef:
        text = read_text('antenna_read', path)
        if text is None:
            return
        found, bad = read_lef(text)
        if bad:
            report('antenna_read', False, '%s unparsed: %s' % (path, '; '.join(bad[:3])))
            return
        cells.update(found)
    unknown = set()
    differ = []
    counted = {'gate': 0, 'diff': 0}
    for name, pin in sorted(macro['pins'].items()):
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        expected = {'gate': 0.0, 'diff': 0.0}
        for inst, term in design['nets'].get(name, []):
            master = design['masters'].get(inst)
            cell_pin = cells.get(master, {}).get('pins', {}).get(term)
            if cell_pin is None:
                unknown.add('%s/%s' % (master or inst, term))
                continue
            expected['gate'] += max(cell_pin['gate'], default=0.0)
            expected['diff'] += max(cell_pin['diff'], default=0.0)
        for kind in ('gate', 'diff'):
            given = max(pin[kind], default=0.0)
            if abs(given - expected[kind]) > max(1e-4, 1e-3 * expected[kind]):
                differ.append('%s %s %.4f, cells %.4f' % (name, kind, given, expected[kind]))
            elif given:
                counted[kind] += 1
    good = not unknown and not differ
    detail = ('ANTENNAGATEAREA on %d pins and ANTENNADIFFAREA on %d pins equal the sums of the cell pins '
              'that their nets reach' % (counted['gate'], counted['diff']))
    if not good:
        detail = summary(('differ', differ), ('cell pins not in the cell LEFs', unknown))
    report('lef_antenna', good, detail)


# Liberty

# groups as (kind, argument, attributes, children)
def liberty_groups(text):
    tokens = re.finditer(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', text, re.S)
    root = ('library_file', '', {}, [])
    stack = [root]
    words = []
    for match in tokens:
        token = match.group(0)
        if token.startswith('/*') or token == '\\\n':
            continue
        if token == '{':
            kind, argument = words[0], ' '.join(words[1:]).strip('() ')
            group = (kind, argument.replace('"', ''), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif token == '}':
            stack.pop()
            words = []
        elif token == ';':
            if len(words) >= 3 and words[1] == ':':
                stack[-1][2][words[0]] = ' '.join(words[2:]).replace('"', '')
            elif len(words) >= 2:
                stack[-1][2].setdefault(words[0], []).append(' '.join(words[1:]))
            words = []
        elif token not in (',',) or words:
            words.append(token)
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    return root


def numbers(text):
    return [float(v) for v in re.findall(r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?', text)]


def table(group, templates):
    values = numbers(' '.join(group[2].get('values', [])))
    template = templates.get(group[1], {})
    first = numbers(' '.join(group[2].get('index_1', []))) or template.get('index_1', [])
    second = numbers(' '.join(group[2].get('index_2', []))) or template.get('index_2', [])
    if not second:
        second, first = first, [0.0]
    if len(values) != len(first) * len(second):
        raise ValueError('table %s has %d values for %d x %d' % (group[1], len(values), len(first), len(second)))
    rows = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
    if template.get('variable_1') == 'total_output_net_capacitance':
        rows = [list(column) for column in zip(*rows)]
        first, second = second, first
    return first, second, rows


def interpolate(axis, point):
    if len(axis) == 1 or point <= axis[0]:
        return 0, 0, 0.0
    for i in range(len(axis) - 1):
        if point <= axis[i + 1]:
            return i, i + 1, (point - axis[i]) / (axis[i + 1] - axis[i])
    return len(axis) - 2, len(axis) - 1, 1.0


def lookup(first, second, rows, x, y):
    i0, i1, fx = interpolate(first, x)
    j0, j1, fy = interpolate(second, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


# largest value for x from 0 to x_most, and y fixed or from 0 to y_most
def worst_in(first, second, rows, x_most, y_fixed=None, y_most=None):
    xs = [0.0] + [v for v in first if v < x_most] + [x_most]
    if y_fixed is not None:
        ys = [y_fixed]
    else:
        ys = [0.0] + [v for v in second if v < y_most] + [y_most]
    return max(lookup(first, second, rows, x, y) for x in xs for y in ys)


def read_liberty(name, path, cell_name):
    text = read_text(name, path)
    if text is None:
        return None
    try:
        root = liberty_groups(text)
        library = next(g for g in root[3] if g[0] == 'library')
        templates = {}
        for group in library[3]:
            if group[0] == 'lu_table_template':
                templates[group[1]] = {k: numbers(' '.join(group[2].get(k, []))) for k in ('index_1', 'index_2')}
                templates[group[1]]['variable_1'] = group[2].get('variable_1')
        cell = next(g for g in library[3] if g[0] == 'cell' and g[1] == cell_name)
    except (StopIteration, ValueError) as error:
        report(name, False, '%s: %s' % (path, error or 'no cell %s' % cell_name))
        return None
    pins = {}
    for group in cell[3]:
        if group[0] == 'pin':
            pins[group[1]] = group
        elif group[0] == 'bus':
            for member in group[3]:
                if member[0] == 'pin':
                    pins[member[1]] = member
    return {'pins': pins, 'templates': templates, 'library': library[1]}


def arcs(pin):
    return [g for g in pin[3] if g[0] == 'timing']


# ports without an arc in the functional models, with the reason
NO_ARC = {'test_mode': 'held at 0 in the functional mode',
          'scan_en': 'held at 0 in the functional mode',
          'ahb_htrans[0]': 'not read, the slave takes SEQ as NONSEQ'}

# port groups: name pattern, budget (ns of the period outside the block), clock
BUDGETS = [('host', r'host_', 3.0, 'clk_core'),
           ('line', r'line_', 4.25, 'clk_core'),
           ('ahb', r'ahb_(?!irq$)', 7.5, 'clk_fabric'),
           ('mbist', r'mbist_', 4.25, 'clk_core')]


def check_liberty(args):
    design = read_def(args.def_file)
    if design['bad']:
        report('def_read', False, '; '.join(design['bad'][:3]))
        return
    ports = {n for n, p in design['ports'].items() if p['use'] not in ('POWER', 'GROUND')}
    libraries = {}
    for corner, path in (('slow', args.slow), ('fast', args.fast)):
        library = read_liberty('liberty_read %s' % corner, path, args.cell)
        if library is None:
            continue
        libraries[corner] = library
        pins = library['pins']
        report('liberty_read %s' % corner, True, '%s, cell %s, %d pins' % (library['library'], args.cell, len(pins)))
        without = {n for n in ports & set(pins) if not arcs(pins[n])}
        excused = {n for n in without if n in NO_ARC}
        missing = ports - set(pins)
        extra = {n for n in set(pins) - ports if pins[n][2].get('direction') != 'internal'}
        good = not missing and not extra and not (without - excused)
        detail = '%d of %d ports with an arc; no arc: %s' % (
            len(ports) - len(without) - len(missing), len(ports),
            '; '.join('%s (%s)' % (n, NO_ARC[n]) for n in sorted(excused)) or 'none')
        if not good:
            detail = summary(('ports without an arc', without - excused), ('ports not in the Liberty', missing),
                             ('Liberty pins that are no port', extra))
        report('liberty_arcs %s' % corner, good, detail)

    insertion = {tuple(key.split('/', 1)): value for key, value in args.insertion}
    for path in args.clock_log:
        text = read_text('liberty_insertion', path)
        for corner, clock, value in re.findall(r'^check insertion \w+ (\w+): \w+,? (\w+) mean ([\d.]+) ns',
                                               text or '', re.M):
            insertion.setdefault((corner, clock), float(value))
    print('budgets: setup is the largest setup_rising and hold the largest hold_rising value with the clock and '
          'data slews from 0 to %.2f ns; clock to output is the largest (setup) or smallest (hold) rising_edge '
          'cell_rise or cell_fall with the clock slew from 0 to %.2f ns at the port load of the constraints; the '
          'arcs count from the clock port, and the mean insertion delay of the clock at the corner moves them to '
          'the mean arrival at the registers, from which the budgets count' % (args.slew, args.slew))
    for corner, check in (('slow', 'setup'), ('fast', 'hold')):
        if corner in libraries:
            check_budgets(libraries[corner], corner, check, ports, insertion, args)

    # the interrupt is a core-domain level that the receiver synchronizes
    pin = libraries['slow']['pins'].get('ahb_irq') if 'slow' in libraries else None
    timed = [g for g in arcs(pin) if g[2].get('timing_type') == 'rising_edge'] if pin else []
    if not timed:
        report('budget ahb_irq', False, 'no clock to output arc in the slow model')
    else:
        related = {g[2].get('related_pin') for g in timed}
        report('budget ahb_irq', related == {'clk_core'},
               'timed from %s, a level synchronized by its receiver, outside the bus budget' % ', '.join(related))


def port_figure(pin, kind, check, direction, load, templates, slew):
    values = []
    for arc in arcs(pin):
        if arc[2].get('timing_type') != kind:
            continue
        for group_table in arc[3]:
            if not re.match(r'(rise|fall)_constraint|cell_(rise|fall)', group_table[0]):
                continue
            first, second, rows = table(group_table, templates)
            if direction == 'in':
                values.append(worst_in(first, second, rows, slew, y_most=slew))
            elif check == 'setup':
                values.append(worst_in(first, second, rows, slew, y_fixed=load))
            else:
                values.append(-worst_in(first, second, [[-v for v in row] for row in rows], slew, y_fixed=load))
    if not values:
        return None
    return min(values) if (check, direction) == ('hold', 'out') else max(values)


# The arcs count from the clock port and the budgets from the mean arrival at
# the registers, so the mean insertion delay is added to setup and hold and
# taken off clock to output.
def check_budgets(library, corner, check, ports, insertion, args):
    pins = library['pins']
    earliest = (check, 'out') == ('hold', 'out')
    for group, pattern, budget, clock in BUDGETS:
        period = args.period[clock]
        members = sorted(n for n in ports if re.match(pattern, n))
        for direction in ('in', 'out'):
            name = 'budget %s_%s %s' % (group, direction, check)
            if (corner, clock) not in insertion:
                report(name, False, 'no mean insertion delay of %s at the %s corner given' % (clock, corner))
                continue
            kind = '%s_rising' % check if direction == 'in' else 'rising_edge'
            worst, worst_pin, bad, count = None, None, [], 0
            for port in members:
                pin = pins.get(port)
                if pin is None or port in NO_ARC or (pin[2].get('direction') == 'input') != (direction == 'in'):
                    continue
                count += 1
                other = {g[2].get('related_pin') for g in arcs(pin) if g[2].get('timing_type') == kind} - {clock}
                load = next((v for p, v in args.load if re.match(p, port)), args.default_load)
                try:
                    value = port_figure(pin, kind, check, direction, load, library['templates'], args.slew)
                except ValueError as error:
                    bad.append('%s %s' % (port, error))
                    continue
                if value is None or other:
                    bad.append('%s %s' % (port, 'no %s arc' % kind if value is None else 'related to ' + listed(other)))
                elif worst is None or (value < worst if earliest else value > worst):
                    worst, worst_pin = value, port
            if not count:
                report(name, False, 'no %sput port matched %s' % (direction, pattern))
                continue
            if bad:
                report(name, False, '%d ports not timed against %s: %s' % (len(bad), clock, listed(bad, 3)))
                continue
            late = insertion[(corner, clock)]
            if check == 'setup':
                limit = period - budget - args.uncertainty
                used = worst + late if direction == 'in' else worst - late
                how = 'setup %.3f + insertion %.3f' if direction == 'in' else 'clock to output %.3f - insertion %.3f'
                good = used <= limit
                bound = 'at most %.3f - %.2f - %.2f = %.3f ns' % (period, budget, args.uncertainty, limit)
            elif direction == 'in':
                used = worst - late
                how = 'hold %.3f - insertion %.3f'
                good = used <= -args.hold_uncertainty
                bound = 'at most 0 - %.2f = %.3f ns' % (args.hold_uncertainty, -args.hold_uncertainty)
            else:
                used = worst - late
                how = 'earliest clock to output %.3f - insertion %.3f'
                good = used >= args.hold_uncertainty
                bound = 'at least 0 + %.2f = %.3f ns' % (args.hold_uncertainty, args.hold_uncertainty)
            report(name, good, '%d ports, worst %s: %s = %.3f ns, %s (%s, %s)' % (
                count, worst_pin, how % (worst, late), used, bound, clock, corner))


# pin order

def plan_edge(name):
    if name.startswith('host_'):
        return 'west'
    if name.startswith('line_'):
        return 'east'
    if name.startswith(('ahb_', 'mbist_')):
        return 'north'
    if name.startswith(('clk_', 'rst_', 'scan_')) or name == 'test_mode':
        return 'south'
    return None


def check_pin_order(args):
    text = read_text('pin_order_read', args.csv)
    design = read_def(args.def_file)
    if design['bad']:
        report('def_read', False, '; '.join(design['bad'][:3]))
    if text is None or design['bad']:
        return
    lines = text.splitlines()
    rows, bad = [], []
    if not lines or lines[0].strip() != 'edge,order,pin,layer,x_um,y_um':
        bad.append('header %r' % (lines[0] if lines else ''))
    for number, line in enumerate(lines[1:], 2):
        fields = line.strip().split(',')
        try:
            if len(fields) != 6 or fields[0] not in ('north', 'south', 'east', 'west'):
                raise ValueError
            rows.append((fields[0], int(fields[1]), fields[2], fields[3], float(fields[4]), float(fields[5])))
        except ValueError:
            bad.append('line %d: %s' % (number, line.strip()))
    report('pin_order_read', not bad, '%d rows' % len(rows) if not bad else 'unparsed: ' + listed(bad, 3))
    if bad:
        return

    ports = {n: p for n, p in design['ports'].items() if p['use'] not in ('POWER', 'GROUND')}
    names = [row[2] for row in rows]
    twice = {n for n in names if names.count(n) > 1}
    missing = set(ports) - set(names)
    extra = set(names) - set(ports)
    report('pin_order_ports', not (twice or missing or extra),
           'every one of %d ports listed once' % len(ports) if not (twice or missing or extra) else
           summary(('listed twice', twice), ('not listed', missing), ('no port', extra)))

    wrong = ['%s on %s, planned %s' % (row[2], row[0], plan_edge(row[2])) for row in rows if row[0] != plan_edge(row[2])]
    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    report('pin_order_edges', not wrong, 'west %d host, east %d line, north %d AHB and BIST, south %d clock, reset '
           'and test' % tuple(counts.get(e, 0) for e in ('west', 'east', 'north', 'south')) if not wrong else
           '%d on another edge: %s' % (len(wrong), listed(wrong, 4)))

    # order numbers and positions along each edge
    unordered = []
    for edge in ('west', 'east', 'north', 'south'):
        mine = sorted((row for row in rows if row[0] == edge), key=lambda row: row[1])
        along = [row[5] if edge in ('west', 'east') else row[4] for row in mine]
        if [row[1] for row in mine] != list(range(len(mine))) or along != sorted(along) or len(set(along)) != len(along):
            unordered.append(edge)
    report('pin_order_sequence', not unordered, 'order 0 to n-1 on each edge, rising along it' if not unordered
           else 'out of order on %s' % ', '.join(unordered))

    moved = []
    for edge, _, name, layer, x, y in rows:
        port = ports.get(name)
        if port is None:
            continue
        shape = port['shapes'][0] if port['shapes'] else (None, (0, 0, 0, 0))
        centre = ((shape[1][0] + shape[1][2]) / 2, (shape[1][1] + shape[1][3]) / 2)
        if layer != shape[0] or abs(centre[0] - x) > 0.0015 or abs(centre[1] - y) > 0.0015 \
                or edge_of(shape[1], design['die']) != edge:
            moved.append('%s %s %s (%.3f %.3f), DEF %s %s (%.3f %.3f)' % (
                name, edge, layer, x, y, edge_of(shape[1], design['die']), shape[0], *centre))
    report('pin_order_positions', not moved, 'layer and centre of every row equal the DEF, on its edge'
           if not moved else '%d differ: %s' % (len(moved), listed(moved, 3)))

    # the south edge holds two spans, the scan outputs east of the rest
    south = [row for row in rows if row[0] == 'south']
    outputs = [row[4] for row in south if row[2].startswith('scan_out')]
    others = [row[4] for row in south if not row[2].startswith('scan_out')]
    good = bool(outputs) and bool(others) and max(others) < min(outputs)
    report('pin_order_south', good, 'clock, reset, test and scan inputs %.1f to %.1f um, scan outputs %.1f to %.1f um'
           % (min(others or [0]), max(others or [0]), min(outputs or [0]), max(outputs or [0])))


def pair(text):
    key, _, value = text.partition('=')
    try:
        return key, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError('%r is not NAME=NUMBER' % text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest='view', required=True)

    lef = sub.add_parser('lef', help='abstract against the DEF')
    lef.add_argument('lef')
    lef.add_argument('def_file', metavar='def')
    lef.add_argument('--macro', default='shendi_bef')
    lef.add_argument('--blocked', nargs='+', default=['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5'])
    lef.add_argument('--free', nargs='+', default=['TopMetal2'])
    lef.add_argument('--supply-layer', default='TopMetal1')
    lef.add_argument('--cell-lef', nargs='*', default=[], help='cell and memory LEFs for the antenna figures')

    liberty = sub.add_parser('liberty', help='timing models against the ports and their budgets')
    liberty.add_argument('slow')
    liberty.add_argument('fast')
    liberty.add_argument('def_file', metavar='def')
    liberty.add_argument('--cell', default='shendi_bef')
    liberty.add_argument('--insertion', type=pair, action='append', default=[],
                         help='CORNER/CLOCK=NS, mean insertion delay')
    liberty.add_argument('--clock-log', action='append', default=[], help='clock check log with the mean insertion')
    liberty.add_argument('--period', type=pair, action='append', default=[('clk_core', 8.5), ('clk_fabric', 16.667)])
    liberty.add_argument('--uncertainty', type=float, default=0.25)
    liberty.add_argument('--hold-uncertainty', type=float, default=0.05)
    liberty.add_argument('--slew', type=float, default=0.33)
    liberty.add_argument('--load', type=pair, action='append',
                         default=[('line_tx_data', 0.02), ('line_tx_valid', 0.02), ('line_rx_ready', 0.02),
                                  ('mbist_dout', 0.02)], help='PORT_PREFIX=PF')
    liberty.add_argument('--default-load', type=float, default=0.01)

    order = sub.add_parser('pin-order', help='pin order file against the DEF and the planned edges')
    order.add_argument('csv')
    order.add_argument('def_file', metavar='def')

    args = parser.parse_args()
    if args.view == 'liberty':
        args.period = dict(args.period)
    {'lef': check_lef, 'liberty': check_liberty, 'pin-order': check_pin_order}[args.view](args)
    if FAILS:
        print('%d of the checks failed: %s' % (len(FAILS), ', '.join(FAILS)))
        sys.exit(1)


if __name__ == '__main__':
    main()
