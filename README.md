# Uelzen-D2D

Uelzen-D2D is one die-to-die channel of a brightfield wafer inspection image
processor, built as a flat hard macro (`d2d`) in IHP SG13G2 at 160 MHz. It
takes a test-die and a reference-die stream of four 12-bit pixels per cycle,
measures the reference's offset per 16-line band and 256-pixel segment by
normalized cross-correlation at 15 integer offsets with a parabolic sub-pixel
fit, resamples the reference with a bicubic filter, and reports test pixels
whose difference exceeds adaptive limits as 64-bit defect records. Eleven
256x48 SRAMs hold the line buffers.

![d2d release 1.3, placement by unit](runs/placement.png)

## Status

Release 1.3 is the layout of commit `f2b7fbc`, built from a clean clone of
that commit with an empty build folder (final DEF MD5 `6fe78f9d`, equal to
the working build's). It repairs three faults of release 1.2's stream
input: the records of the last three rows of a 16,384-row swath were lost
uncounted, a swath start without `line_start` was dropped with its swath,
and a configuration word with start markers after a protocol error opened a
swath (`runs/rtl_freeze.rst`, section 8). Outline, frequency, constraints
and limits are release 1.2's, and the layout flow changed only in a second
ECO repair round.

**Release 1.3 is not signed off.** Its recording run (the steps of `make
signoff SIGNOFF_FLAGS=--record`, with four jobs) ended in SIGNOFF OPEN: 28
checks pass, among them `rtl` (which failed on release 1.2), slack in both
modes at every corner (setup +0.075 ns, hold +0.074 ns), clocks, electrical
rules, DRC (main rules, and the kit's extra rules in a drc-only run), LVS,
IR drop, power, routing, antennas, `equiv`, gate simulation, crossings,
coverage and the bench, and `mutants` is open (25 of 30 caught against 26)
under the one row of `signoff/pending`, a `tool:` row. The release run
(`--release`) failed on `mutants` alone, with the other 29 checks passing,
since nothing may be open there.
Every own check passed on the same database (`make checks`, `make power`,
`make check-views`). `runs/release_1.3.rst` gives the runs, and the routed
layout is in `runs/layout.png`.

Each repaired fault has a test that failed on release 1.2's RTL and passes
now: the testbench of a full 16,384-row swath (`tb/long_swath_tb.sv`), the
case `start_rules` in the sign-off bench's protocol run, and the stream
input's unit vectors.

Open on release 1.3:

- the mutation check's `tool:` row, as above;
- sign-off's wells run still writes `NW.b1` markers inside the SRAMs that
  stand back to back, from its black-box layout (`runs/sram_wells.rst`);
- density: not run in sign-off, and every metal falls short of its
  minimum in the kit's density deck run by hand, since the block has no
  fill;
- a gate-level simulation with the layout's SDF reports hold violations at
  the SRAMs, which are the kit's SRAM model judging against its fixed
  1.0 ns limit;
- the 16,384-row swath runs in the project's testbench and `make ci`, not
  in sign-off's bench, whose case format cannot hold it.

The integration notes, section 11, list them. Release 1.2's `rtl` failure
was not explained; it starts with that layout's global route stage
(`runs/release_1.2.rst`, section 2.1).

## Releases

| Release | Commit | Rebuild | Record |
|---|---|---|---|
| 1.3 (not signed off) | `f2b7fbc` | `git checkout f2b7fbc && make final` (final DEF `6fe78f9d`); its sign-off runs were made at `2649efe`, which adds the tests of the repair and changes no layout input, and later commits change only records | `runs/release_1.3.rst` |
| 1.2 (not signed off) | `9d216ba` | `git checkout 9d216ba && make final` (final DEF `f62d3d43`) | `runs/release_1.2.rst` |
| 1.1 | `97bfc45` | `git checkout 97bfc45 && make final` (final DEF `c2bdc1a1`) | `runs/release_1.1.rst` |
| 1.0 | `42cc755` | `git checkout 42cc755 && make final` (final DEF `d00a34f1`) | `runs/release_1.0.rst` |

In each, `make signoff` runs that release's sign-off. Release 1.0's release
run passed (SIGNOFF PASS); release 1.1 stood at SIGNOFF OPEN with only the
mutation check's `tool:` row open, and its release run failed on that check
alone. Release 1.2's recording runs ended in SIGNOFF FAIL on the `rtl`
check. Release 1.3's recording run stood at SIGNOFF OPEN with only the
`tool:` row open, and its release run failed on that check alone.

## Targets

The figures below come from the release 1.3 runs, with release 1.2's in
brackets where they differ, unless another source is named.

| Target | Measured | Source |
|---|---|---|
| Full-load standard-cell power at most 254 mW by `make power` | 247.5 mW (248.5); sign-off's power figure 246.1 mW (246.1) | `make power` on the release layout |
| Idle power at most 15% of full load | 6.905 mW (7.285), 2.8% | `make power` on the release layout |
| Partial load at most 55% of full load | 84.463 mW (85.289), 34.1% | `make power` on the release layout |
| At least 95% of flops behind clock gates | 99.78% (21,093 of 21,140) | `make power` on the release layout |
| Standard-cell area not above release 1.1's (2,687,781 um2) | 2,665,506 um2 (2,657,040) | flow report, sign-off |
| Layout buffers not above release 1.1's (23,996) | 23,428 (23,436), of them 5,520 in the clock tree and 3,485 in the scan enable tree | `make power-breakdown` |
| 160 MHz, slow corner, 5% OCV, 0.19 ns setup uncertainty | setup +0.075 ns (+0.021); shift met by +14.03 ns or more | sign-off |
| Hold at the fast corner, 0.05 ns uncertainty | hold +0.074 ns (+0.055) | sign-off |
| Port budgets 2.8 ns in, 3.1 ns out, scan 10 ns | met, port register skew 0.190 ns (0.242; limit 0.5) | sign-off |
| Reset tree driven from a stage sized for its load | last reset pin at 5.038 ns slow (5.295), recovery slack at least 2.958 ns to any pin of the tree (2.753) | `make clock-figures`, sign-off, specification 9 |
| Function of the interface specification: the locked bench, the new cases, `rtl` and `equiv` pass | bench 12 of 12 runs (with `start_rules`), `rtl` and `equiv` pass; the 16,384-row swath and its control pass in `tb/run_bench.sh`; `make equiv` EQUIVALENT (49 s) | sign-off, `make ci` |
| Throughput 640 Mpixel/s per stream | 640 Mpixel/s | bench run `workload` |
| Record latency at most 3 lines + 20 cycles | worst 1,553 cycles at half rate, 784 at full rate, 1 cycle in hand at worst | own check on the release layout |
| Peak fitter within 450 cycles | worst 422 cycles | own check on the release layout |
| About 105,000 cells | 133,085 synthesized cells (132,929) and 11 SRAMs | synthesis report, sign-off |
| Outline near 2:1, long edge south, 63% starting utilization | 3,083.04 x 1,561.14 um die (4,813,057 um2, limit 4,814,000), 73.6% final | sign-off, specification 11 |
| Pins south in lane order, clock, reset and scan west | met | `runs/floorplan_check.rst`, `doc/pin_table.rst` |
| Metal1 to Metal5 for signals, grid on Metal5 and TopMetal1 | met, no wire above Metal5 | sign-off |
| Full scan, 16 chains, clock gating | 16 chains of 1,321 to 1,322 flops shift correctly (4,124 bits compared) | own check on the release layout |
| Static IR drop at most 3% per rail | 0.24% (2.89 mV) on VDD, 0.32% (3.84 mV) on VSS | sign-off |
| DRC and LVS clean | DRC (main rules) and LVS pass in the whole run, and the kit's extra rules in a drc-only run; density fails by hand for lack of fill | `runs/release_1.3.rst` |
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
checks, the unit testbenches, the testbench of a swath of the full 16,384
rows and its 16,368-row control (`tb/run_bench.sh`, which also runs the
top-level cases outside sign-off), the model's tests, the layout flow at full
size through detailed routing and its ECO, the flow check, the floorplan
check, the early sign-off run on the placed design, and the equivalence of
the routed netlist with the RTL.

Other targets: `make synth`, `make final` (routed database, DEF and GDS),
`make views` (GDS, LEF, Liberty per mode and corner, netlist, SPEF per
corner and SDC per mode, from `VIEW_DB` and `VIEW_GDS`, which may name a
saved copy), `make check-views` (the views read back against the layout and
sign-off's port timing), `make clock-figures` (clock insertion delay, skew
and reset arrival by group), `make checks` (the project's own checks, among them `check-wells`, which
runs the kit's wells deck on two of its SRAMs back to back at the layout's
gap; `tests/wells/README.txt` gives its options), `make power` (power reports
at idle, partial and full load from the layout's extraction and simulated
activity), `make power-breakdown` (the full-load power of the last `make
power` run by register group, arithmetic block, layout buffer and clock tree
level), `make timing-agreement` (the flow's slack against a sign-off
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
| `tb/`, `tests/` | top-level and unit testbenches, generated cases, model tests, the wells test layout |
| `constraints/` | timing constraints by mode |
| `flow/` | layout scripts, one per stage, their settings and the view rules |
| `tools/` | everything that names the tools, with their versions |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
