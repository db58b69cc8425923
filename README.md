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

Release 1.0 is the layout of commit `42cc755` (build R13), rebuilt on a
newly installed machine from a clean clone of that commit with an empty
build folder (final DEF MD5 `d00a34f1`, equal to the working build's on the
earlier machine). Its release run (`signoff run signoff/d2d.toml
--release`) ended in **SIGNOFF PASS**: all 30 checks pass, among them slack
in both modes at every corner, clocks, electrical rules, DRC (main rules),
LVS, IR drop, power, routing, antennas, equivalence, gate simulation, the
RTL register match, crossings, coverage, mutants, the bench and the record
of `runs/signoff.csv`. The recording run just before it (`make signoff
SIGNOFF_FLAGS=--record`, same clone and database) ended in SIGNOFF OPEN
with only `mutants` open (25 of 30 caught against 26), under the one row of
`signoff/pending`, a `tool:` row: the check's proof that would set mutant 0
aside runs under a CPU limit of 26 s, and finished in 18.6 s in the release
run but was cut off in the recording run. A rerun can therefore land
either way, and the row stays. Both runs had `HOME` set to an empty folder;
without `HOME` the layout extractor of `lvs` stops at once with signal 11.
Every own check passed on the same database (`make checks`, `make power`,
`make check-views` with 41 of 41 items). `runs/release_1.0.rst` gives the
runs, and the routed layout is in `runs/layout.png`.

A drc-only run with the kit's extra DRC rules, alone on the machine on
the same database, passed with no marker (862 rules, 1 hour 39 minutes).

Open besides the mutants row, on the release layout: the main wells deck
marks 1,552 `NW.b1` places inside the 8 SRAMs that stand back to back in pairs, which sign-off does not count
(cause not found); the density rules were not run; the registers' clock
pins spread over 1.228 ns at the slow corner, mostly from one read capture
branch built as four levels of small inverters (0.731 ns without the read
capture registers), with setup met; 69 of 3,760 tie nets are longer than
100 um, the longest 417 um; a gate-level simulation with the layout's SDF
reports hold violations at five SRAMs, which are the kit's SRAM model
judging against its fixed 1.0 ns limit (every SRAM input meets the
Liberty's hold with at least 0.095 ns at the typical corner). The
integration notes, section 11, list them.

The figures below come from those runs unless another source is named.

| Target (statement of work) | Measured | Source |
|---|---|---|
| 160 MHz, slow corner, 5% OCV, 0.19 ns setup uncertainty | setup +0.058 ns (func, slow); +14.42 ns in shift | `runs/release_1.0.rst` |
| Hold at the fast corner, 0.05 ns uncertainty | hold +0.052 ns | `runs/release_1.0.rst` |
| Port budgets 2.8 ns in, 3.1 ns out, scan 10 ns | met, port register skew 0.110 ns | `runs/release_1.0.rst` |
| Throughput 640 Mpixel/s per stream | 640 Mpixel/s | bench run `workload` |
| Record latency at most 3 lines + 20 cycles | worst 1,553 cycles at half rate, 784 at full rate, 1 cycle in hand at worst | own check on the release layout |
| Peak fitter within 450 cycles | worst 422 cycles | `peak_fitter` unit bench |
| About 105,000 cells | 131,652 synthesized cells and 11 SRAMs | `runs/release_1.0.rst` |
| Outline near 2:1, long edge south, 63% starting utilization | 3,083.04 x 1,561.14 um die (4,813,057 um2, limit 4,814,000), 74.1% final | `runs/release_1.0.rst`, specification 11 |
| Pins south in lane order, clock, reset and scan west | met | `runs/floorplan_check.rst`, `doc/pin_table.rst` |
| Metal1 to Metal5 for signals, grid on Metal5 and TopMetal1 | met, no wire above Metal5 | `runs/release_1.0.rst` |
| Full scan, 16 chains, clock gating | 16 chains of 1,338 to 1,339 flops shift correctly (4,125 bits compared) | own check on the release layout |
| At least 95% of flops behind clock gates | 99.78% (21,364 of 21,411) | `make power` on the release layout |
| Idle power at most 15% of full load | 3.0% (8.24 of 278.15 mW of cells, with the layout's delays) | `runs/power.rst`, release layout |
| Partial load at most 55% of full load | 36.0% (100.18 mW) | `runs/power.rst`, release layout |
| Static IR drop at most 3% per rail | 0.36% (4.3 mV) | `runs/release_1.0.rst` |
| DRC and LVS clean | DRC (main rules in the whole runs, extra rules in a drc-only run) and LVS pass; density not run | `runs/release_1.0.rst` |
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
sign-off run and the own checks; `SIGNOFF_FLAGS=--record` records it).
Two reports run on their own from the project's root: `sta -no_splash
-exit checks/sram_hold.tcl` (OpenSTA; the hold slack at each SRAM's inputs
at the typical corner, from the views) and `python3 checks/tie_lengths.py
build/flow/final.def` (the routed length of every tie net). There is one level, so the flat timing of a hierarchy does not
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
