.. ============================================================================
.. rebuild_repeat.rst  Rebuilds that repeat, and the stamp fix
.. ============================================================================

Rebuilds that repeat
====================

A rebuild of the closing layout's scripts had given another layout, and
the run record "Setup closure trials with sign-off's extraction" put it
down to machine load. The release must show that a clean rebuild gives
the layout it judges, so the cause was traced.

1 Cause
-------

Every build folder of that day was compared stage by stage, by the MD5 of
each stage's database and of its inputs' stamps. The only pair whose
stamps agreed and whose outputs differed was two builds of the same
netlist and scripts, which first differed at global placement (139,501
against 139,474 instances after the first repair, 27 cells). Their
settings differed in one value, ``sram_clock_advance`` (0.5 against 0.3).
Both placement stages time the SRAM clock pins with it, but it stood in
the clock tree section, beyond the end of their settings stamp, so the
change reran the flow from the clock tree on top of the older placement.
The stamp's title match had a second fault: it also took the comment
right below a title's lower rule as a title, so the floorplan stamp ended
at its title and covered none of its own values, and the same held for
the detailed route.

Nothing else depended on the machine. The scripts set no time limit or
seed besides ``placement_seed``, and no step used more than its five
threads. The following table gives the reruns of single stages from the
closing build's databases.

=============================================== ================================
Rerun                                           Output database
=============================================== ================================
Global placement, load about 18                 equal to the closing build
Global placement on one core (112 s, was 29 s)  equal
Global placement with an advance of 0.5 ns      equal to the differing build
Detailed route on two cores (315 s, was 133 s)  equal
ECO on two cores (607 s, was about 433 s)       equal
=============================================== ================================

2 Fix
-----

The advance now stands among the placement settings, and a title is
matched only below its own rule, so that each stage's stamp ends after its
own section (commit ``6833f7a``). The make include no longer takes the
thread count or a timing mode from the environment (commit ``47ca923``).
A clean copy of the closing scripts with the fix, rebuilt at five threads
under a load of 9 to 19, gave every stage's database and the final DEF of
the closing layout byte for byte. The release layout was rebuilt the same
way from a clean clone (run record "Setup closure at the causes").
