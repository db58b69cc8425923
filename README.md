# Uelzen-D2D

Uelzen-D2D is one die-to-die channel of a brightfield wafer inspection image
processor, built as a flat hard macro (`d2d`) in IHP SG13G2 at 160 MHz. It
takes a test-die and a reference-die stream of four 12-bit pixels per cycle,
measures the reference's offset per 16-line band and 256-pixel segment by
normalized cross-correlation at 15 integer offsets with a parabolic sub-pixel
fit, resamples the reference with a bicubic filter, and reports test pixels
whose difference exceeds adaptive limits as 64-bit defect records. Eleven
256x48 SRAMs hold the line buffers.

![d2d release 1.0, placement by unit](runs/placement.png)

## Status

Release 1.0 is the layout of commit `2db8a73`, rebuilt from a clean clone of
that commit with an empty build folder (final DEF MD5 `89cc4c4e`, equal to
the working build's). Its whole sign-off run (`make signoff
SIGNOFF_FLAGS=--record`) ended in **SIGNOFF OPEN**. 28 checks pass, among them slack in both modes at every corner, clocks, electrical rules, DRC (main rules), LVS, IR drop, power, routing, antennas, equivalence, gate simulation, the RTL register match, crossings, coverage and the bench, and the run was recorded (`runs/signoff.csv`). The only
row of `signoff/pending` is `d2d:mutants:all`, a `tool:` row: 25 of 30
mutants are caught against 26 needed, and the sign-off tool's proof, which
would replace the survivors that change no output, runs under a CPU limit
of 20 s that its patience setting does not raise. The project's own proofs
(`runs/mutants.rst`) stand in for it. The design is therefore not signed
off: only SIGNOFF PASS is. `runs/release_1.0.rst` gives the runs, and the
routed layout is in `runs/layout.png`.

Open besides that row: the release run with `--release` and the kit's
extra DRC rules were not run; the hand-off Liberty views differ from the
block's timing at `test_valid` (0.356 ns optimistic at the slow corner)
and `scan_out` in shift (0.417 ns pessimistic), so `make check-views`
fails 6 of 35 items; 1,582 tie nets to SRAM pins are longer than 100 um
(longest 1,295 um); the full load power simulation reported 23,190 timing
check violations on 5 instances that were not analysed. The integration notes, section
11, list them.

The figures below come from that run unless another source is named.

| Target (statement of work) | Measured | Source |
|---|---|---|
| 160 MHz, slow corner, 5% OCV, 0.19 ns setup uncertainty | setup +0.121 ns (func, slow); +13.99 ns in shift | `runs/release_1.0.rst` |
| Hold at the fast corner, 0.05 ns uncertainty | hold +0.040 ns | `runs/release_1.0.rst` |
| Port budgets 2.8 ns in, 3.1 ns out, scan 10 ns | met, port register skew 0.089 ns | `runs/release_1.0.rst` |
| Throughput 640 Mpixel/s per stream | 640 Mpixel/s | bench run `workload` |
| Record latency at most 3 lines + 20 cycles | worst 1,553 cycles at half rate, 784 at full rate, 1 cycle in hand at worst | own check on the release layout |
| Peak fitter within 450 cycles | worst 422 cycles | `peak_fitter` unit bench |
| About 105,000 cells | 131,652 synthesized cells and 11 SRAMs | `runs/release_1.0.rst` |
| Outline near 2:1, long edge south, 63% starting utilization | 3,083.04 x 1,561.14 um die (4,813,117 um2, limit 4,814,000), 74.4% final | `runs/release_1.0.rst`, specification 11 |
| Pins south in lane order, clock, reset and scan west | met | `runs/floorplan_check.rst`, `doc/pin_table.rst` |
| Metal1 to Metal5 for signals, grid on Metal5 and TopMetal1 | met, no wire above Metal5 | `runs/release_1.0.rst` |
| Full scan, 16 chains, clock gating | 16 chains of 1,338 to 1,339 flops shift correctly (4,125 bits compared) | own check on the release layout |
| At least 95% of flops behind clock gates | 99.78% (21,364 of 21,411) | `make power` on the release layout |
| Idle power at most 15% of full load | 3.4% (9.52 of 276.24 mW of cells, with the layout's delays) | `runs/power.rst`, release layout |
| Partial load at most 55% of full load | 36.5% (100.77 mW) | `runs/power.rst`, release layout |
| Static IR drop at most 3% per rail | 0.32% (3.8 mV) | `runs/release_1.0.rst` |
| DRC and LVS clean | DRC main rules and LVS pass; extra rules and density not run | `runs/release_1.0.rst` |
| No control output unknown after reset | met in RTL and netlist, `scan_out` included | own check on the release layout |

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
`make placement-picture` (the placement by unit of a final DEF),
`make -j 2 mutant-proofs` (the equivalence proofs of the surviving mutants),
`make equiv` and `make signoff` (the final layout, the views, the whole
sign-off run and the own checks; `SIGNOFF_FLAGS=--record` records it). There is one level, so the flat timing of a hierarchy does not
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
