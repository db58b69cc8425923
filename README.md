# Uelzen-D2D

Uelzen-D2D is one die-to-die channel of a brightfield wafer inspection image
processor, built as a flat hard macro (`d2d`) in IHP SG13G2 at 160 MHz. It
takes a test-die and a reference-die stream of four 12-bit pixels per cycle,
measures the reference's offset per 16-line band and 256-pixel segment by
normalized cross-correlation at 15 integer offsets with a parabolic sub-pixel
fit, resamples the reference with a bicubic filter, and reports test pixels
whose difference exceeds adaptive limits as 64-bit defect records. Eleven
256x48 SRAMs hold the line buffers.

![d2d, closing layout](runs/layout.png)

## Status

The design is **not signed off**. The closing sign-off run on the layout
of commit `485c590` ended in SIGNOFF FAIL: 26 checks pass, including DRC
(main rules), LVS, IR drop, power, clocks, electrical rules, equivalence
and gate simulation, while `slack` fails by 0.034 ns of setup at four
thresholder registers, `record` fails because the run was not yet recorded,
and `mutants` (25 of 30 against 26, a limit of the sign-off tool's proof)
and `rtl` (five peak fitter register bits, cause not found) are open. The
project's own checks pass on the same layout. The kit's extra DRC rules
and density were not run. Every open item stands in `signoff/pending`, and
`runs/signoff_closing.rst` gives the run.

A rebuild of the layout from the committed scripts at five threads
repeated the closing layout byte for byte, while one on a heavily loaded
machine gave another draw (`runs/closure_trials.rst`). The figures below
come from the closing run unless another source is named.

| Target (statement of work) | Measured | Source |
|---|---|---|
| 160 MHz, slow corner, 5% OCV, 0.19 ns setup uncertainty | setup -0.034 ns (func, slow, 4 endpoints); +28.4 ns in shift | `runs/signoff_closing.rst` |
| Hold at the fast corner, 0.05 ns uncertainty | hold +0.028 ns | `runs/signoff_closing.rst` |
| Port budgets 2.8 ns in, 3.1 ns out, scan 10 ns | met, port register skew 0.129 ns | `runs/signoff_closing.rst` |
| Throughput 640 Mpixel/s per stream | 640 Mpixel/s | bench run `workload` |
| Record latency at most 3 lines + 20 cycles | worst 1,553 cycles at half rate (bound 1,556), 1 cycle in hand at worst | own check on the closing layout |
| Peak fitter within 450 cycles | worst 422 cycles | `peak_fitter` unit bench |
| About 105,000 cells | 130,774 synthesized cells and 11 SRAMs | `runs/signoff_closing.rst` |
| Outline near 2:1, long edge south, 63% starting utilization | 3,083.04 x 1,561.14 um die (4,813,117 um2, limit 4,814,000), 74.0% final | `runs/signoff_closing.rst`, specification 11 |
| Pins south in lane order, clock, reset and scan west | met | `runs/floorplan_check.rst`, `doc/pin_table.rst` |
| Metal1 to Metal5 for signals, grid on Metal5 and TopMetal1 | met, no wire above Metal5 | `runs/signoff_closing.rst` |
| Full scan, 16 chains, clock gating | 16 chains of 1,332 to 1,333 flops shift correctly | own check on the closing layout |
| At least 95% of flops behind clock gates | 99.78% | own check on the closing layout |
| Idle power at most 15% of full load | 3.3% (9.37 of 284.54 mW of cells, with the layout's delays) | `runs/power.rst`, saved layout of the first run of this RTL |
| Partial load at most 55% of full load | 36.2% (102.92 mW) | `runs/power.rst`, same layout |
| Static IR drop at most 3% per rail | 0.28% (3.4 mV) | `runs/signoff_closing.rst` |
| DRC and LVS clean | DRC main rules and LVS pass; extra rules and density not run | `runs/signoff_closing.rst` |
| No control output unknown after reset | met in RTL and netlist, `scan_out` included | own check on the closing layout |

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
and reset arrival by group), `make checks` (the project's own checks), `make power` (power reports
at idle, partial and full load from the layout's extraction and simulated
activity), `make timing-agreement` (the flow's slack against a sign-off
run's), `make datasheet-tables` (the pin, supply and scan chain tables of
the integration notes),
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
