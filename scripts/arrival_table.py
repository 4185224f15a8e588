#!/usr/bin/env python3
"""The integration notes' table of core_clk arrivals, from a clock report.

    scripts/arrival_table.py build/ulcl/clock_report/clock_report.txt

Reads the combined report of `make clock-report` (scripts/clock_report.sh) with
the corners SS, TT and FF, and prints the reStructuredText table of the mean
flip-flop arrival and each of the 23 SRAMs' arrivals (section Clock arrivals of
the integration notes), then the ctl_clk_out pin and the ctl_clk flip-flops'
mean on standard error. Fails if a figure or an SRAM is missing.
"""
import re
import sys


def main(path):
    text = open(path).read()
    fig = {}
    for m in re.finditer(r'^\s+(core_clk\.flops\.mean|ctl_clk_out\.port|ctl_clk\.flops\.mean)'
                         r'\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$', text, re.M):
        fig[m.group(1)] = m.groups()[1:]
    for name in ('core_clk.flops.mean', 'ctl_clk_out.port', 'ctl_clk.flops.mean'):
        if name not in fig:
            sys.exit(f'arrival_table: FAIL, no {name} with three corners in {path}')
    sram = {}
    for m in re.finditer(r'^\s+(\S+u_ram)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s', text, re.M):
        sram[m.group(1)] = m.groups()[1:]
    if len(sram) != 23:
        sys.exit(f'arrival_table: FAIL, {len(sram)} SRAMs with three corners in {path}, not 23')
    rows = [('Flip-flops, mean', fig['core_clk.flops.mean'])]
    rows += [(f'Trie level {k}', sram[f'g_trie[{k}].u_level.u_table.u_ram']) for k in range(8)]
    rows.append(('Context', sram['u_source_match.u_context.u_ram']))
    rows += [(f'Prefix bank {k}', sram[f'u_source_match.g_bank[{k}].u_prefix.u_ram']) for k in range(8)]
    rows += [(f'Template B{k}', sram[f'u_egress.u_template_b{k}.u_ram']) for k in range(2)]
    rows += [(f'Hold H{k}', sram[f'u_hold_buffer.u_h{k}.u_ram']) for k in range(4)]
    sep = '=' * 39 + '  =====  =====  ====='
    print(sep)
    print(f"{'Sinks':39s}  SS     TT     FF")
    print(sep)
    for name, v in rows:
        print(f'{name:39s}  {v[0]:>5s}  {v[1]:>5s}  {v[2]:>5s}')
    print(sep)
    print('ctl_clk_out pin', ' '.join(fig['ctl_clk_out.port']),
          'ctl_clk flip-flops mean', ' '.join(fig['ctl_clk.flops.mean']), file=sys.stderr)


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: arrival_table.py CLOCK_REPORT')
    main(sys.argv[1])
