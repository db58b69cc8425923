# Uelzen-D2D

Uelzen-D2D is one die-to-die channel of a brightfield wafer inspection image
processor, built as a flat hard macro (`d2d`) in IHP SG13G2 at 160 MHz. It
takes a test-die and a reference-die stream of four 12-bit pixels per cycle,
measures the reference's offset per 16-line band and 256-pixel segment by
normalized cross-correlation at 15 integer offsets with a parabolic sub-pixel
fit, resamples the reference with a bicubic filter, and reports test pixels
whose difference exceeds adaptive limits as 64-bit defect records. Eleven
256x48 SRAMs hold the line buffers.

![d2d release 1.1, placement by unit](runs/placement.png)

## Status

Release 1.1 is the layout of commit `97bfc45`, built on a newly installed
machine from a clean clone of that commit with an empty build folder (final
DEF MD5 `c2bdc1a1`, equal to the working build's on the earlier machine).
Its recording run (`make signoff SIGNOFF_FLAGS=--record`) ended in SIGNOFF
OPEN: 28 checks pass, among them slack in both modes at every corner,
clocks, electrical rules, DRC (main rules), LVS, IR drop, power, routing,
antennas, equivalence, gate simulation, the RTL register match, crossings,
coverage and the bench, and only `mutants` is open (25 of 30 caught against
26) under the one row of `signoff/pending`, a `tool:` row: the check's
proofs run under a CPU limit that cuts off the proof that would set mutant
0 aside in some runs and not in others. Its release run (`signoff run
signoff/d2d.toml --release`) on the same database ended in **SIGNOFF
FAIL**, with `mutants` the only check failed: a release run lets nothing
stay open, and the check drew the same 25 of 30 with the same proof cut
off. Every other check passed, `record` among them with every figure equal
to the recorded one. Release 1.1 is therefore not signed off: it stands at
SIGNOFF OPEN with only the `tool:` row open, as release 1.0's recording run
did (release 1.0's release run passed because that proof ended in time).
Both runs had `HOME` set to an empty folder. Every own check passed on the
same database (`make checks`, `make power`, `make check-views`).
`runs/release_1.1.rst` gives the runs, and the routed layout is in
`runs/layout.png`.

A drc-only run with the kit's extra DRC rules, alone on the machine on the
same database, passed with no marker counted (862 rules, 1 hour 56
minutes).

Release 1.1 closes these items of release 1.0, in the same outline and with
the same RTL: the registers' clock pins spread over 0.393 ns at the slow
corner (1.228 ns), the read capture registers within 0.143 ns of each other
and inside the spread of the rest; no tie net is longer than 100 um (69
were, the longest 417 um; now the longest is 97.5 um); hard blockages
keep global placement off the SRAMs and their halos (142 cells still land
over the SRAMs, against 259), and the first legalizing moves cells by
299,237 um in all and 141.9 um at most (1,071,950 and 815.2 um). Setup
slack is +0.102 ns (+0.058 ns) and hold slack +0.041 ns (+0.052 ns).

Open on release 1.1:

- the mutation check's `tool:` row, as above. Survivor 6 (the fitter's
  unit clock held on) is caught by the bench's new unit clock check, which
  the mutation check cannot build;
- sign-off's wells run still writes 1,552 `NW.b1` markers inside the 8
  SRAMs that stand back to back, which it does not count. They come from
  the black-box layout that sign-off checks, which keeps the SRAMs' NWell
  without their taps; the kit's wells deck on the block's own GDS with the
  kit's SRAM layouts writes none (`runs/sram_wells.rst`, with the test
  layout of `tests/wells`);
- density: not run in sign-off; run by hand, every metal is under its
  global minimum (Metal5 7.9%, TopMetal2 0%), since the block has no fill;
- a gate-level simulation with the layout's SDF reports hold violations at
  the SRAMs, which are the kit's SRAM model judging against its fixed 1.0
  ns limit (every SRAM input meets the Liberty's hold with at least
  0.134 ns at the typical corner).

The integration notes, section 11, list them.

Release 1.0 is the layout of commit `42cc755` (SIGNOFF PASS in its release
run, setup +0.058 ns, hold +0.052 ns; `runs/release_1.0.rst`). It stays
buildable: in a clean clone, `git checkout 42cc755 && make final` rebuilds
its layout (final DEF MD5 `d00a34f1`), and `make signoff` there runs its
sign-off.

The figures below come from the release 1.1 runs unless another source is
named.

| Target (statement of work) | Measured | Source |
|---|---|---|
| 160 MHz, slow corner, 5% OCV, 0.19 ns setup uncertainty | setup +0.102 ns (func, slow); shift met by +14.22 ns or more | `runs/release_1.1.rst` |
| Hold at the fast corner, 0.05 ns uncertainty | hold +0.041 ns | `runs/release_1.1.rst` |
| Port budgets 2.8 ns in, 3.1 ns out, scan 10 ns | met, port register skew 0.225 ns (limit 0.5) | `runs/release_1.1.rst` |
| Throughput 640 Mpixel/s per stream | 640 Mpixel/s | bench run `workload` |
| Record latency at most 3 lines + 20 cycles | worst 1,553 cycles at half rate, 784 at full rate, 1 cycle in hand at worst | own check on the release layout |
| Peak fitter within 450 cycles | worst 422 cycles | `peak_fitter` unit bench |
| About 105,000 cells | 131,652 synthesized cells and 11 SRAMs | `runs/release_1.1.rst` |
| Outline near 2:1, long edge south, 63% starting utilization | 3,083.04 x 1,561.14 um die (4,813,057 um2, limit 4,814,000), 74.0% final | `runs/release_1.1.rst`, specification 11 |
| Pins south in lane order, clock, reset and scan west | met | `runs/floorplan_check.rst`, `doc/pin_table.rst` |
| Metal1 to Metal5 for signals, grid on Metal5 and TopMetal1 | met, no wire above Metal5 | `runs/release_1.1.rst` |
| Full scan, 16 chains, clock gating | 16 chains of 1,338 to 1,339 flops shift correctly (4,125 bits compared) | own check on the release layout |
| At least 95% of flops behind clock gates | 99.78% (21,364 of 21,411) | `make power` on the release layout |
| Idle power at most 15% of full load | 3.3% (9.361 of 282.505 mW of cells, with the layout's delays) | `make power`, `runs/release_1.1.rst` |
| Partial load at most 55% of full load | 36.5% (103.140 mW) | `make power`, `runs/release_1.1.rst` |
| Static IR drop at most 3% per rail | 0.28% (3.42 mV) on VSS, 0.25% on VDD | `runs/release_1.1.rst` |
| DRC and LVS clean | DRC (main rules in the whole runs, extra rules in a drc-only run) and LVS pass; density fails by hand for lack of fill | `runs/release_1.1.rst` |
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
and reset arrival by group), `make checks` (the project's own checks, among them `check-wells`, which
runs the kit's wells deck on two of its SRAMs back to back at the layout's
gap; `tests/wells/README.txt` gives its options), `make power` (power reports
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
| `tb/`, `tests/` | top-level and unit testbenches, generated cases, model tests, the wells test layout |
| `constraints/` | timing constraints by mode |
| `flow/` | layout scripts, one per stage, their settings and the view rules |
| `tools/` | everything that names the tools, with their versions |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
