# Jonkoping-LTE

Jonkoping-LTE is the memory-ordering litmus test engine of a multicore
validation chip, built in the ASAP7 PDK for a core clock of 1.06 GHz (943 ps).
Eight copies of one hardened tile each act as one agent: four thread
sequencers issue loads and stores into the chip fabric with an LFSR-driven
skew, the eight observed load values of an iteration form a 64-bit tuple, a
CAM of 32 masked allowed outcomes sorts the tuple into one of 32 bins, and
forbidden tuples land in bin 31. The top programs the tiles over AXI4-Lite,
drains their bin counters into a 64-test histogram in four 256x64 SRAMs,
biases the thread skews toward the least-seen allowed outcomes, and runs
March C- on the SRAMs through a user data register of the chip's
IEEE 1149.1 TAP.

![Routed top: eight tiles in two rows facing the spine, the four SRAMs in the spine centre](doc/images/jlte_top.png)

**Status: releases 1.0, 1.1 and 2.0 signed off.** Release 1.1 adds a stop
at the first forbidden outcome (Jonkoping-LTE interface specification,
section 11.4) as a functional ECO on the routed release 1.0 databases of
both levels. Release 2.0 lays out release 1.1's top netlist again in a
compact outline around release 1.1's tile: a 169-row spine instead of 230,
every fabric channel leaving on M7 over its own tile, the SRAMs in pairs at
the spine's ends, on a die of 550.26 by 166.05 um (Jonkoping-LTE
specification, section 14). One `make signoff` from a fresh clone of commit
3f9ec46, with an empty build folder and 8 threads, rebuilt all three
releases with layouts equal to their recorded digests, ran the whole
sign-off of all five configurations, which all give SIGNOFF PASS, and every
own check of the three releases, which all pass (run `clean-signoff-2.0`).
`signoff run --release` passes on `jlte_top_compact` (run `release-2.0`),
as it did on the four others (run `release-1.1b`), and `make handoff`
gathered the views of the three releases side by side (run `release-2.0`).

![Release 2.0, the compact top: the fabric channels cross the tiles on M7 to the south and north edges, the SRAM pairs stand at the spine's ends](doc/images/jlte_top_compact.png)

## 1. Targets and results

The table compares the targets of the requirements with the figures of the
clean build of commit 3f9ec46 (run `clean-signoff-2.0` unless another run
is named). Releases 1.0 and 1.1 give the same figures as in the clean
builds of runs `clean-signoff` and `clean-signoff-1.1b`, on the same
layouts. The three rows marked as release 2.0 targets are goals of the
compact top's sign-off configuration; the specification, section 14.5,
gives them.

| target (requirements) | specification | tile 1.0 | tile 1.1 | top 1.0 | top 1.1 | top 2.0 |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| core clock, setup at SS in every mode | 943 ps, 28 ps uncertainty, 5% OCV | +51.0 ps | +35.5 ps | +25.9 ps | +25.9 ps | +61.6 ps |
| hold at FF in every mode | 8 ps uncertainty | +8.7 ps | +9.5 ps | +3.8 ps | +3.8 ps | +12.3 ps |
| flat timing of the hierarchy | met at SS and FF | | | +18.3 ps setup at SS, +4.1 ps hold at FF | +18.3 ps setup at SS, +4.1 ps hold at FF, ECO tiles in all eight places | +29.9 ps setup at SS, +10.2 ps hold at FF, release 1.1 tiles in all eight places |
| port budgets | tile 330 ps, `fab_` 470 ps, `axi_` 850 ps, `tap_` 50% | met | met | met | met | met |
| tile utilization | 58% | 58.41% placed, 62.1% routed | 62.08% routed (no placement stage of its own) | | | |
| tile outline | 2.2:1, at most 7,622 um2, pins on one long edge | 129.492 x 58.860 um, 7,621.9 um2, 335 pins north | unchanged (frozen check) | | | release 1.1's tile |
| plain channels between tiles | at most 10 um | | | 9.9 um | unchanged (frozen check) | 9.9 um |
| SLVT share of each partition | at most 25% | 0% | 0% | 0% | 0% | 0% |
| static IR drop at 1.25 times the virus load | 3% per rail, shared 0.5% tile and 1.9% top at the virus load | 0.20% VDD, 0.17% VSS | 0.20% VDD, 0.17% VSS | 0.95% VDD, 0.77% VSS (estimate) | 0.95% VDD, 0.77% VSS (estimate) | 0.92% VDD, 0.80% VSS (estimate) |
| sum of both levels' worst drops, 1.25 times the virus load | 3% per rail | | | 1.44% VDD, 1.18% VSS (estimate) | 1.44% VDD, 1.18% VSS (estimate) | 1.40% VDD, 1.21% VSS (estimate) |
| IR hot spots (specification, section 9.3) | none | none | none | none (estimate) | none (estimate) | none (estimate) |
| iteration interval, zero skew | at most 25 cycles | 25 | 25 | 25 | 25 | 25 |
| cells placed | about 206,000 in all | 22,891 each | 22,908 each | 34,173 own, 217,301 in all | 34,229 own, 217,493 in all | 27,688 own, 210,952 in all |
| die area (release 2.0 target) | at most 92,000 um2, width unchanged | 7,621.9 um2 | 7,621.9 um2 | 100,432 um2 | 100,432 um2 | 91,371 um2 (550.26 x 166.05 um) |
| virus power at SS (release 2.0 target) | at most 59.15 mW | 2.67 mW | 2.67 mW | 59.13 mW (estimate) | 59.15 mW (estimate) | 58.49 mW (estimate) |
| top cells placed, own (release 2.0 target) | at most 30,000 | | | 34,173 | 34,229 | 27,688 |
| ECO cells added and nets rerouted (release 1.1 goals) | tile at most 80 and 200, top 300 and 600 | | 19 added, 2 removed, 41 nets | | 63 added, 7 removed, 157 nets | |
| placed cells moved or resized by the ECO | none (frozen placement) | | 0 | | 0 | |
| MBIST through the TAP user register on the final netlist | passes on all four SRAMs | | | passes from three random starts and all ones | passes from three random starts and all ones | passes from three random starts and all ones |
| scan shift through every chain | 8 chains per level | 966 or 967 flip-flops | the same 8 chains, equal to 1.0 | 8,586 to 8,595 flip-flops | the same 8 chains, equal to 1.0 | 8,587 to 8,595 flip-flops, the six stop flip-flops on scan |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| clock skew and mean insertion at SS (own report) | | 14.8 ps, 191 ps | 14.9 ps, 191 ps | 22.2 ps, 412 ps; `aclk` +31.0 ps from `clk` | 22.3 ps, 412 ps; `aclk` +31.0 ps from `clk` | 23.3 ps, 380 ps; `aclk` +29.4 ps from `clk` |
| bench runs, gate-level runs | all pass | 12, 24 | 12, 24 | 12, 24 | 12, 24 | 12, 24 |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | 99.6%, 99.1% | 99.7%, 99.2% | 99.7%, 99.2% |
| mutants caught, all and control | at least 85% and 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |

The top's IR figures are estimates, since they rest on the SRAM power
figure on a typical-only SRAM view. The locked limit adds the
specification's 5 mW to the view's own power of about 3 mW, so sign-off
counts about 8 mW per SRAM and the figures are on the high side. The
sign-off command's clock skew figure of the top (254 ps) includes the
divider flop, which hangs on the `clk` trunk on purpose (run
`top-clock-divider`); the project's clock report lists it apart.

The release 1.1 ECO's cells, drawn by `make eco-pictures` from the clean
build's DEFs (run `clean-signoff-1.1`): added cells in red, removed release
cells in blue, on the tile and on the top's spine, where the run control
and register logic sit beside the SRAMs.

![Tile ECO: 19 cells added, 2 removed](doc/images/eco_tile.png)

![Top ECO: 63 cells added, 7 removed](doc/images/eco_top.png)

Release 2.0's static drop at the virus load on both rails of the top, drawn
by `make ir-maps-compact` from run `clean-signoff-2.0` (estimates on the
SRAM power figure): the worst points stand at the SRAM pairs at the spine's
ends.

![Release 2.0 top, VDD drop](doc/images/ir_top_compact_vdd.png)

![Release 2.0 top, VSS drop](doc/images/ir_top_compact_vss.png)

## 2. Open items

Nothing is open in `signoff/pending`. The two rows of run
`clean-signoff-1.1`, which blamed the sign-off command for taking at most
twelve bench runs, were wrong: that is the command's documented rule and
the architecture plan's. Release 1.1's testbench now has twelve runs, with
the forbidden stop's cases in the classify run (Jonkoping-LTE
specification, section 12.7), and the rows are removed.

Release 2.0 departs from the architecture plan's section 10 in three
places, each with its reason in the specification, section 14, and the
design review (cases F1, F2 and F6):

- The SRAMs are not turned on their side. Turned, the router reached
  only 67 of each SRAM's 139 pins, since the M4 pins face along M4 and
  the write data and address pins stand off every vertical M4 track
  grid tried; upright in the middle of the 45.63 um spine they overflowed
  global route. They stand upright in pairs at the spine's ends (run
  `top-compact-floorplan`). The plan's grid for turned SRAMs is therefore
  not built, and each SRAM keeps release 1.0's grid, with its M7 straps at
  half the pitch. This change of the plan has had no review of its own.
- The bump columns stand on the die's centre line and every 50 um, not
  25 um either side of it, so that the outermost columns stand over the
  SRAM pairs; with the plan's columns every SRAM was an IR hot spot (run
  `top-compact-signoff`). The rows are the plan's.
- The smallest spine is 169 rows (45.63 um), set by the bump array: the
  outer rows stand 75 um from the spine's centre line and their 16 um
  pads must lie inside the die. Logic, SRAMs and routing would fit in far
  fewer rows; a spine of 130 or 168 rows stops at the floorplan, with two
  bump rows.

Known weaknesses, none of which fails a check:

- Release 2.0's repair leaves out the router's cures of coupling noise on
  nets into and over hardened blocks, which no sign-off check times. They
  made up most of release 1.1's 8,110 placement buffers (run
  `top-compact-floorplan`).
- Release 2.0's worst SRAM pin drop, 5.82 mV on VDD at `u_sram3`, stands
  0.16 mV under the hot-spot floor (run `clean-signoff-2.0`), and the
  histogram's paths to the SRAMs run up to about 230 um along the spine.
- The compact top's route pads every hold end below 14 ps, for flat
  timing's reading of the fabric inputs, which adds about 1,300 hold
  buffers, most on scan paths (run `top-compact-signoff`).
- Every scan chain of release 2.0 has an odd length and inverts, since the
  six flip-flops of the forbidden stop are on scan; chip scan patterns
  must come from release 2.0's netlist (Jonkoping-LTE integration notes,
  section 11.4).
- The compact top's floorplan, pin, supply and route scripts repeat over
  300 lines of the release top's scripts (the pin procedures, the netlist
  and macro queries and outline arithmetic of the floorplan, the core and
  tile supply grid, and the router's check), since the release top's
  scripts stay unchanged so that releases 1.0 and 1.1 rebuild to their
  digests. A fix to one copy must be made in the other.

- The stop word's cycle at the other tiles' `cfg_` ports (c + 5 after the
  failing tile's counter write, interface specification, section 11.4)
  lies inside the top, which the testbench may not reach. The testbench
  checks the stop at the fabric ports instead: the other tiles must grant
  last in cycle c + 7. Section 7.1 gives the cycles of a START word but
  not of a stop word, so the 2 cycles from stop word to last grant are the
  testbench's reading of section 8 (run `bench-forbidden-stop`). One stop
  word and two stop words one cycle apart look the same at the ports, so
  a STOP write in the same cycle as a forbidden stop is checked by its
  outcome, not by the number of words. The one cycle by which a stop word
  delays feedback's `BIAS` word or a `CONFIG` word shows at no port and is
  not checked.
- In release 1.1 the six new flip-flops of the top and the tile's one are
  on no scan chain, so scan tests miss faults in the forbidden stop's
  logic (Jonkoping-LTE specification, section 13). Release 2.0 puts the
  top's six on scan; the tile's one stays off.
- Two top mutants of release 1.1's draw (95 and 101) survive and change no
  output, with written arguments (runs `mutants-stop` and
  `bench-twelve-runs`). Release 1.0's surviving top mutant, the CAM
  field's clock gate input inverted, which loads the field half a cycle
  early, is caught by the forbidden stop's cases in release 1.1's classify
  run: the interface specification, section 8, gives the latency at the
  tile's port (a word at the `cfg_` port in cycle c is in its register at
  the end of cycle c + 1), and the cases write a CAM word to meet a
  classification in that cycle (Jonkoping-LTE specification, section
  12.4). Release 1.0's own bench keeps that weakness.
- In release 1.1 the forbidden stop's cases run in the classify run, after
  the classification cases. Every check keeps its own message, but a miss
  in either now fails the same run, and a hang in the classification cases
  keeps the forbidden stop's cases from running in that run.
- The worst VDD drop of the top, 5.98 mV at `u_sram1`, stands 5 uV under
  the hot-spot floor of 5.985 mV (run `top-ir-outer-sides`). It rests on
  the 8 mW per SRAM that the locked limit counts.
- The top's hold slack at FF is +3.8 ps, set by the routed stage's hold
  margin of 4 ps on scan shift paths and an AXI input in shift mode (run
  `top-spine-layout`).
- The kit has one extraction rule file, so the hand-off's SPEF files of the
  three corners are the same extraction (Jonkoping-LTE integration notes,
  section 2).
- The Murphi models (`make model`) ran when they were written and are not
  part of CI or sign-off.
- Each run of the patched bench stands in a fork of its own. The four-state
  simulator gives a forked process its own random generator, so there the
  runs draw other random values than in Verilator, and release 1.1's
  hand-off virus activity differs from that of run `release-1.1`, with the
  same window (run `release-1.1b`).

Release 1.0's testbench in `tb/` still builds every run into one function
in Verilator, since the release is frozen; only the patch set's testbench
puts each run in a fork of its own (run `bench-twelve-runs`). No target of
`make signoff` or `make ci` builds release 1.0's testbench outside the
sign-off command.

## 3. Building and testing

A machine with the tools of section 4 also needs these Debian packages,
which `.ci/run` installs for CI:

    apt-get install make git bc python3-docutils python3-numpy python3-pil

The IR maps are drawn by the system Python (`/usr/bin/python3`), which takes
NumPy and the imaging library from the last two. `make check-prereq`, which
`make signoff` runs first, stops with the name of any command or module that
is missing.

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's unit tests and the case-file check, the
sign-off command's `lock`, `design`, `bench` and `mutants` checks, the
four-state reset simulation, the tile flow through placement with its
constraint, floorplan, cell and equivalence checks, and the sign-off
command's early checks on both levels. For release 1.1 it applies the patch
set, runs the patched reference model's unit tests, the sign-off command's
`lock`, `design` and `bench` checks of both ECO configurations, with the
twelve runs of the patched bench, and the four-state reset check of the
patched RTL. For release 2.0 it runs the lock check of the compact top's
configuration.

Other targets:

| target | what it does |
|---|---|---|
| `make` (`make all`) | builds both levels of release 1.0 from RTL to GDS, with the tile's views and the pictures |
| `make check-prereq` | checks that every command and Python module that the build uses is installed |
| `make signoff` | `make check-prereq`, the tile and its ECO, the release 1.0 top with its ECO beside the compact top, the three releases' digest checks, then the whole sign-off of all five configurations (`jlte_tile`, `jlte_top`, `jlte_tile_stop`, `jlte_top_stop`, `jlte_top_compact`), the project's own checks of the three releases and the IR maps |
| `make compact` | release 2.0's compact top from release 1.1's netlist and tile to GDS, in `build/jlte_top_compact` |
| `make check-release-2.0-layouts` | compares release 2.0's DEF, netlist and GDS files with `signoff/release-2.0.digests` |
| `make own-checks-compact`, `make ir-maps-compact` | release 2.0's own checks (scan, cells, clock, flat timing, floorplan, SRAM bars, ports, IR hot spots) and IR maps |
| `make cell-origins ORIGINS_BUILD=...` | where a top's layout cells come from, by stage, kind and net class |
| `make check-compact-ports` | the compact top's port list against release 1.1's |
| `make check-release-layouts` | compares release 1.0's DEF, netlist and GDS files of both levels with `signoff/release-1.0.digests` |
| `make check-release-1.1-layouts` | compares release 1.1's ECO DEF, netlist and GDS files of both levels with `signoff/release-1.1.digests` |
| `make eco-src` | applies the release 1.1 patch set in `eco/stop_on_forbidden` to a copy of `rtl/`, `tb/`, `model/` and `tests/` under `build/eco` |
| `make eco-tile`, `make eco-top` | the functional ECO of each level on its routed release 1.0 database, with its final stage, GDS and views, in `build/jlte_tile_stop` and `build/jlte_top_stop` |
| `make eco-pictures` | the pictures of both ECOs' cells in `doc/images` |
| `make sim-eco` | the twelve runs of the patched bench in Verilator |
| `make sim-eco-on-release` | the patched classify run on the release 1.0 RTL, which must pass its classification cases and fail at the forbidden stop's first check |
| `make handoff` | the hand-off views of both levels and all three releases in `build/handoff/release-1.0`, `release-1.1` and `release-2.0`: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC, pin order, virus activity and IR maps |
| `make ir-hotspots BLOCK=...` | IR hot spots of a level from its sign-off run, and at the top the sum of both levels |
| `make ir-maps`, `make ir-maps-stop` | the IR maps of both rails at both levels, release 1.0's in `doc/images`, release 1.1's in `build/ir_maps_stop`; release 2.0's come from `make ir-maps-compact` in `build/ir_maps_compact`, and its top maps are copied to `doc/images` |
| `make sim` | every release 1.0 bench run in Verilator |
| `make sim-4state` | the four-state reset simulation |
| `make scan-sim` | scan shift through every chain of both levels |
| `make flat-timing` | setup and hold of the whole hierarchy at SS and FF |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`build/` holds every result and is not committed. Stages are redone when the
content of their inputs changes.

## 4. Tools

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, the
four-state simulator and the equivalence check are named only in `tools/`,
whose README lists their versions and the step each one runs. Verilator,
OpenROAD (pictures), KLayout (GDS merge) and rumur (models) are open tools.

## 5. Contents

| folder | contents |
|---|---|---|
| `rtl/` | SystemVerilog of the tile and the top, one module per file |
| `tb/` | self-checking testbench, reset X check, scan shift benches, SRAM and clock-gate models |
| `model/` | Murphi models, Python reference model and case generator |
| `tests/cases/` | generated classification cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: setup, floorplan, pins, power grid, placement, clock, routing, final stage per level, and each level's ECO script |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations, the specification's limits, open items, the layout digests of the three releases |
| `eco/` | release 1.1 patch set: RTL, testbench, reference model and reset check patches, and the release cells each ECO removes |
| `designs/` | the sign-off command's design descriptions of both levels and the three releases |
| `mk/` | make includes: bench, scan, checks, ECO, sign-off, hand-off, CI |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool layer |
