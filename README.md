# Uelzen-D2D

Uelzen-D2D is one die-to-die channel of a brightfield wafer inspection image
processor, built as a flat hard macro (`d2d`) in IHP SG13G2 at 160 MHz. It
takes a test-die and a reference-die stream of four 12-bit pixels per cycle,
measures the reference's offset per 16-line band and 256-pixel segment by
normalized cross-correlation at 15 integer offsets with a parabolic sub-pixel
fit, resamples the reference with a bicubic filter, and reports test pixels
whose difference exceeds adaptive limits as 64-bit defect records. Eleven
256x48 SRAMs hold the line buffers.

![d2d release 1.2, placement by unit](runs/placement.png)

## Status

Release 1.2 is the layout of commit `9d216ba`, built from a clean clone of
that commit with an empty build folder (final DEF MD5 `f62d3d43`, equal to
the working build's and to the continuous integration run's). It cuts the
full-load power of release 1.1 at the same 160 MHz, in the same outline,
with the same constraints, limits and function. **Release 1.2 is not
signed off: its recording runs (`make signoff SIGNOFF_FLAGS=--record`)
ended in SIGNOFF FAIL**, because sign-off's `rtl` check, the register match
of the final netlist against the RTL, fails on it (5,702 of 17,518
registers' next states reported different, with 3,623 registers of the RTL
read without a partner). The check passes on the same netlist as placed
and after the clock tree stage, and fails on it as routed, with the RTL's
slot reads held or not; its cause is not yet found. The other 27 checks pass, among them slack in both modes at every corner (setup +0.021 ns,
hold +0.055 ns), clocks, electrical rules, DRC (main rules, and the kit's
extra rules in a drc-only run), LVS, IR drop, power, routing, antennas,
`equiv` (final netlist against the synthesized one), gate simulation,
crossings, coverage and the bench, and `mutants` is open (25 of 30 caught
against 26) under the one row of `signoff/pending`, a `tool:` row. The
project's own equivalence job, `make equiv`, proves the final netlist equal
to the RTL, and every own check passed on the same database (`make checks`,
`make power`, `make check-views`). No release run was made.
`runs/release_1.2.rst` gives the runs, and the routed layout is in
`runs/layout.png`.

Release 1.2 meets its own targets: full-load power 248.5 mW by `make
power`, 12.0% under release 1.1's 282.5 mW and 5.5 mW under the 254 mW
asked for, idle and partial load both lower than in release 1.1,
standard-cell area 2,657,040 um2 (1.1% under release 1.1's) and 23,436
layout buffers (560 fewer). Setup slack is lower than release 1.1's
(+0.021 ns against +0.102 ns) but met at every corner.

The power work followed a breakdown of release 1.1's 282.5 mW by cause
(`runs/power_breakdown.rst`): registers that loaded the value they held,
registers whose data inputs followed the correlator's head bank in every
cycle, a duplicate copy of the reference pixels, a per-stage alignment
pipeline in the resampler, placement and repair that priced no power, and
leaf clock gates of about five registers, each with two tree inverters
behind it. The fixes and the attempts that were left out are in
`runs/power_recovery.rst`, and the RTL changes in `runs/rtl_freeze.rst`
(section 7). The reset tree is now driven by a synchronizer stage that sees
only its multiplexer and a scan buffer beside it, so its last pin is
reached at 5.295 ns at the slow corner (5.610 ns) with 2.805 ns of
recovery slack (2.335 ns).

A first layout of the release (commit `18e012a`) missed the power target by
0.95 mW, stayed above release 1.1's area and buffer count, and its final
netlist could not be proved equal to the RTL by `make equiv`, so `make ci`
failed at its last step. The cause was a read past the end of the
resampler's slot arrays in the RTL, which gives x; with the reads held
inside the arrays `make equiv` proves the release layout equal to the RTL
in 39 s (`runs/release_1.2.rst`, section 6).

Open on release 1.2:

- sign-off's `rtl` check fails on the release layout (above and
  `runs/release_1.2.rst`, section 2.1); it passed on the first layout;
- the mutation check's `tool:` row, as above;
- sign-off's wells run still writes `NW.b1` markers inside the SRAMs that
  stand back to back, from its black-box layout (`runs/sram_wells.rst`);
- density: not run in sign-off, and every metal falls short of its
  minimum in the kit's density deck run by hand on the release layout,
  since the block has no fill;
- a gate-level simulation with the layout's SDF reports hold violations at
  the SRAMs, which are the kit's SRAM model judging against its fixed
  1.0 ns limit.

The integration notes, section 11, list them.

## Releases

| Release | Commit | Rebuild | Record |
|---|---|---|---|
| 1.2 (not signed off) | `9d216ba` | `git checkout 9d216ba && make final` (final DEF `f62d3d43`); later commits change only records and a comment of the synthesis script, which gives the same netlist | `runs/release_1.2.rst` |
| 1.1 | `97bfc45` | `git checkout 97bfc45 && make final` (final DEF `c2bdc1a1`) | `runs/release_1.1.rst` |
| 1.0 | `42cc755` | `git checkout 42cc755 && make final` (final DEF `d00a34f1`) | `runs/release_1.0.rst` |

In each, `make signoff` runs that release's sign-off. Release 1.0's release
run passed (SIGNOFF PASS); release 1.1 stood at SIGNOFF OPEN with only the
mutation check's `tool:` row open, and its release run failed on that check
alone. Release 1.2's recording runs ended in SIGNOFF FAIL on the `rtl`
check; its first layout, commit `18e012a` (final DEF `9e77762a`), stood at
SIGNOFF OPEN like release 1.1 but failed `make equiv` and missed the power,
area and buffer targets.

## Targets

The figures below come from the release 1.2 runs, with release 1.1's in
brackets where they differ, unless another source is named.

| Target | Measured | Source |
|---|---|---|
| Full-load standard-cell power at most 254 mW by `make power` (10% below release 1.1) | 248.5 mW (282.5), 12.0% below release 1.1; sign-off's power figure 246.1 mW (277.7) | `runs/power_recovery.rst` |
| Idle power not above release 1.1's and at most 15% of full load | 7.285 mW (9.361), 2.9% | `make power` on the release layout |
| Partial load not above release 1.1's and at most 55% of full load | 85.289 mW (103.140), 34.3% | `make power` on the release layout |
| At least 95% of flops behind clock gates | 99.78% (21,093 of 21,140) | `make power` on the release layout |
| Standard-cell area not above release 1.1's | 2,657,040 um2 (2,687,781), 1.1% below | flow report, `runs/release_1.2.rst` |
| Layout buffers not above release 1.1's | 23,436 (23,996), of them 6,090 in the clock tree and 3,474 in the scan enable tree | `make power-breakdown` |
| 160 MHz, slow corner, 5% OCV, 0.19 ns setup uncertainty | setup +0.021 ns (+0.102); shift met by +13.70 ns or more | sign-off |
| Hold at the fast corner, 0.05 ns uncertainty | hold +0.055 ns (+0.041) | sign-off |
| Port budgets 2.8 ns in, 3.1 ns out, scan 10 ns | met, port register skew 0.242 ns (0.225; limit 0.5) | sign-off |
| Reset tree driven from a stage sized for its load | last reset pin at 5.295 ns slow (5.610), recovery slack 2.805 ns to it (2.335), at least 2.753 ns to any pin of the tree | `make clock-figures`, specification 9 |
| Same function as release 1.1: the locked bench, `rtl` and `equiv` pass | bench 12 of 12 runs and `equiv` pass; **`rtl` fails** (see Status); `make equiv` proves the final netlist equal to the RTL | sign-off, `make equiv` |
| Throughput 640 Mpixel/s per stream | 640 Mpixel/s | bench run `workload` |
| Record latency at most 3 lines + 20 cycles | worst 1,553 cycles at half rate, 784 at full rate, 1 cycle in hand at worst | own check on the release layout |
| Peak fitter within 450 cycles | worst 422 cycles | own check on the release layout |
| About 105,000 cells | 132,929 synthesized cells (131,652) and 11 SRAMs | synthesis report |
| Outline near 2:1, long edge south, 63% starting utilization | 3,083.04 x 1,561.14 um die (4,813,057 um2, limit 4,814,000), 73.4% final | sign-off, specification 11 |
| Pins south in lane order, clock, reset and scan west | met | `runs/floorplan_check.rst`, `doc/pin_table.rst` |
| Metal1 to Metal5 for signals, grid on Metal5 and TopMetal1 | met, no wire above Metal5 | sign-off |
| Full scan, 16 chains, clock gating | 16 chains of 1,321 to 1,322 flops shift correctly (4,124 bits compared) | own check on the release layout |
| Static IR drop at most 3% per rail | 0.22% (2.68 mV) on VDD, 0.22% (2.62 mV) on VSS | sign-off |
| DRC and LVS clean | DRC (main rules) and LVS pass in the whole run, and the kit's extra rules in a drc-only run; density fails by hand for lack of fill | `runs/release_1.2.rst` |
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
