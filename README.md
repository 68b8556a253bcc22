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

## 1. Targets and results

The table compares the targets of the requirements with the figures of the
clean build of commit 3f9ec46 (run `clean-signoff-2.0` unless another run
is named). Releases 1.0 and 1.1 give the same figures as in the clean
builds of runs `clean-signoff` and `clean-signoff-1.1b`, on the same
layouts. The three rows marked as release 2.0 targets are goals of the
compact top's sign-off configuration, and the Jonkoping-LTE
specification, section 14.5, gives them.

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

Release 3.0's columns come with its clean build.

The top's IR figures are estimates, since they rest on the SRAM power
figure on a typical-only SRAM view. The locked limit adds the
specification's 5 mW to the view's own power of about 3 mW, so sign-off
counts about 8 mW per SRAM and the figures are on the high side. The
sign-off command's clock skew figure of the top (254 ps) includes the
divider flop, which hangs on the `clk` trunk on purpose (run
`top-clock-divider`), and the project's clock report lists it apart.

## 2. Status

**Releases 1.0, 1.1 and 2.0 are signed off.** Release 1.1 adds a stop at
the first forbidden outcome as a functional ECO, and release 2.0 lays out
release 1.1's top in a compact outline. One `make signoff` from a fresh
clone of commit 3f9ec46, with an empty build folder and 8 threads, rebuilt
all three releases with layouts equal to their recorded digests, ran the
whole sign-off of all five configurations, which all give SIGNOFF PASS, and
every own check of the three releases, which all pass (run
`clean-signoff-2.0`). `signoff run --release` passes on `jlte_top_compact`
(run `release-2.0`), as it did on the four others (run `release-1.1b`), and
`make handoff` gathered the views of the three releases side by side (run
`release-2.0`). Release 3.0, a 1.2 GHz grade of release 2.0 with the tile
`jlte_tile_1200` and the top `jlte_top_1200`, is in progress and not signed
off.

## 3. Open items

Nothing is open in `signoff/pending`. The two rows of run
`clean-signoff-1.1`, which blamed the sign-off command for taking at most
twelve bench runs, were wrong: that is the command's documented rule and
the architecture plan's. Release 1.1's testbench now has twelve runs, with
the forbidden stop's cases in the classify run (Jonkoping-LTE
specification, section 12.7), and the rows are removed.

The release notes, the ECO and release 2.0 pictures, release 2.0's three
departures from the architecture plan's section 10, and the known
weaknesses, none of which fails a check, are in
[Jonkoping-LTE design releases](doc/releases.rst).

## 4. Building and testing

The project needs the installed sign-off command `signoff`, and only its
verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, the
four-state simulator and the equivalence check are named only in `tools/`,
whose README lists their versions and the step each one runs. Verilator,
OpenROAD (pictures), KLayout (GDS merge) and rumur (models) are open tools.
A machine with these tools also needs these Debian packages, which
`.ci/run` installs for CI:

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

`make` builds both levels of release 1.0 from RTL to GDS, and `make
signoff` rebuilds all three releases and runs their whole sign-off and the
project's own checks. Every make target is listed in
[Jonkoping-LTE design releases, section 6](doc/releases.rst). `build/`
holds every result and is not committed. Stages are redone when the content
of their inputs changes.

## 5. Contents

| folder | contents |
|---|---|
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
| `doc/` | specification, interface specification, design review, integration notes, design releases |
| `runs/` | run table and records |
| `tools/` | tool layer |
