#!/usr/bin/env python3
# Side-by-side bench of one unit: release 2.1's copy (renamed _ref) beside the level's
import re, sys

module, ref_file, new_file, cycles = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(new_file).read()
header = text[text.index('module ' + module):text.index(');')]
ports = re.findall(r'(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)', header)

lines = ['module compare_tb;', '  logic clk = 0;', '  always #5 clk = ~clk;', '  int seed;', '  int errors = 0;']
ins, outs = [], []
for direction, _, msb, name in ports:
    width = int(msb) + 1 if msb else 1
    if direction == 'input':
        if name != 'clk':
            ins.append((name, width))
            lines.append(f'  logic [{width-1}:0] {name};')
    else:
        outs.append((name, width))
        lines.append(f'  logic [{width-1}:0] ref_{name}, new_{name};')

param = '#(.LINKS(64)) ' if 'LINKS' in header else ''
for prefix, mod in (('ref', module + '_ref'), ('new', module)):
    conns = ['.clk(clk)'] + [f'.{n}({n})' for n, _ in ins if n != 'test_enable' or prefix == 'new']
    conns += [f'.{n}({prefix}_{n})' for n, _ in outs]
    lines.append(f'  {mod} {param}u_{prefix} ({", ".join(conns)});')

# Resets are rare and start low with no edge, as on the chip. Words are held
# for a few cycles, so the gates also see inputs that do not move.
lines.append('  task automatic drive(input bit first);')
for n, w in ins:
    if n in ('rst_n', 'cfg_rst_n'):
        lines.append(f'    if (first) {n} = 0; else if ($urandom_range(999) < 2) {n} = 0; else if ($urandom_range(9) < 5) {n} = 1;')
    elif n == 'test_enable':
        lines.append(f'    {n} = $urandom_range(199) == 0;')
    elif w == 1:
        lines.append(f'    if ($urandom_range(3) == 0) {n} = $urandom_range(2) == 0;')
    else:
        words = (w + 31) // 32
        lines.append(f'    if (first || $urandom_range(4) == 0) {n} = {{' + ', '.join(['$urandom()'] * words) + '};')
lines.append('  endtask')

lines.append('  initial begin')
lines.append('    if (!$value$plusargs("seed=%d", seed)) seed = 1;')
lines.append('    void\'($urandom(seed));')
lines.append('    drive(1);')
lines.append(f'    repeat ({cycles}) begin')
lines.append('      @(negedge clk);')
for n, w in outs:
    lines.append(f'      if (ref_{n} !== new_{n}) begin errors++; if (errors < 10) $display("MISMATCH %0t {n} %h %h", $time, ref_{n}, new_{n}); end')
lines.append('      drive(0);')
lines.append('    end')
lines.append(f'    $display("COMPARE {module} seed %0d cycles {cycles} errors %0d", seed, errors);')
lines.append('    $finish;')
lines.append('  end')
lines.append('endmodule')
print('\n'.join(lines))
