# Uelzen-D2D

Uelzen-D2D is one die-to-die channel of a brightfield wafer inspection image
processor, built as a flat hard macro (`d2d`) in IHP SG13G2 at 160 MHz. It
takes a test-die and a reference-die stream of four 12-bit pixels per cycle,
measures the reference's offset per 16-line band and 256-pixel segment by
normalized cross-correlation at 15 integer offsets with a parabolic sub-pixel
fit, resamples the reference with a bicubic filter, and reports test pixels
whose difference exceeds adaptive limits as 64-bit defect records. Eleven
256x48 SRAMs hold the line buffers.

![d2d, routed](runs/layout.png)

## Status

The design is **not signed off**. The last whole sign-off run
ended in SIGNOFF FAIL: 27 checks pass, including timing in both modes at
every corner, DRC (main rules), LVS, IR drop, power, equivalence and gate
simulation, while `rtl` fails on five peak fitter register bits, `record`
had no recorded figures yet (they have been recorded since, in
`runs/signoff.csv`), and `mutants` is open at 25 of 30 against 26.
The kit's extra DRC rules, density and the own reset check on `scan_out`
are also open.

The RTL is frozen at `93398a3` (`runs/rtl_freeze.rst`). The layout figures
come from the final layout of commit `ade7cbc` (131,132 cells after
synthesis, routed, ECO applied), judged by the whole sign-off run recorded
in `runs/signoff_final.rst`. Every open item stands in `signoff/pending`.

| Target (statement of work) | Measured | Source |
|---|---|---|
| 160 MHz, slow corner, 5% OCV, 0.19 ns setup uncertainty | setup +0.013 ns (func, slow), +9.2 ns in shift | `runs/signoff_final.rst` |
| Hold at the fast corner, 0.05 ns uncertainty | hold +0.024 ns | `runs/signoff_final.rst` |
| Port budgets 2.8 ns in, 3.1 ns out, scan 10 ns | met, port register skew 0.203 ns | `runs/signoff_final.rst` |
| Throughput 640 Mpixel/s per stream | 640 Mpixel/s | bench run `workload` |
| Record latency at most 3 lines + 20 cycles | worst 784 cycles at full rate (bound 788), 1,553 at half rate (bound 1,556) | bench runs `workload`, `partial` |
| Peak fitter within 450 cycles | worst 422 cycles | `peak_fitter` unit bench |
| About 105,000 cells | 131,132 synthesized cells and 11 SRAMs | `runs/signoff_final.rst` |
| Outline near 2:1, long edge south, 63% starting utilization | 3,083.0 x 1,561.1 um die, 63.0% at start, 74.1% final | `runs/signoff_final.rst`, `runs/placement.rst` |
| Pins south in lane order, clock, reset and scan west | met | `runs/floorplan_check.rst` |
| Metal1 to Metal5 for signals, grid on Metal5 and TopMetal1 | met, no wire above Metal5 | `runs/signoff_final.rst` |
| Full scan, 16 chains, clock gating | 16 chains of 1,332 to 1,334 flops shift correctly | `runs/signoff_final.rst` (own checks) |
| At least 95% of flops behind clock gates | 99.78% | own check on the final layout |
| Idle power at most 15% of full load | 3.3% (7.4 of 220.8 mW standard-cell power) | own check on the final layout |
| Partial load at most 55% of full load | 38.1% (84.1 mW) | own check on the final layout |
| Static IR drop at most 3% per rail | 0.33% | `runs/signoff_final.rst` |
| DRC and LVS clean | DRC main rules and LVS pass; extra rules and density not run | `runs/signoff_final.rst` |
| No control output unknown after reset | RTL passes; final netlist fails on `scan_out` | own check on the final layout, `runs/chain_ends.rst` |

## Building and testing

The project needs the `signoff` command, which is the sign-off of record, and
the tools that `tools/README.rst` names for synthesis, layout, simulation and
equivalence, together with Verilator, OpenROAD, KLayout, Python 3 with NumPy
and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` holds every
built product and is not part of the repository.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the unit testbenches and the model's tests, the layout flow at full
size through detailed routing and its ECO, the flow check, the floorplan
check, the early sign-off run on the placed design, and the equivalence of
the routed netlist with the RTL.

Other targets: `make synth`, `make final` (routed database, DEF and GDS),
`make views` (GDS, LEF, Liberty per mode and corner, netlist, SPEF per
corner and SDC per mode, from `VIEW_DB` and `VIEW_GDS`, which may name a
saved copy), `make check-views` (the views read back against the layout and
sign-off's port timing), `make clock-figures` (clock insertion delay, skew
and reset arrival by group), `make checks` (the project's own checks),
`make equiv` and `make signoff` (the final layout, the views, the whole
sign-off run and the own checks). There is one level, so the flat timing of a hierarchy does not
apply.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | top-level and unit testbenches, generated cases, model tests |
| `constraints/` | timing constraints by mode |
| `flow/` | layout scripts, one per stage, their settings and the view rules |
| `tools/` | everything that names the tools, with their versions |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
