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

**Status: release 1.0.** One `make signoff` from a fresh clone of commit
88ab575, with an empty build folder and 8 threads, built both levels from
RTL to GDS, gave SIGNOFF PASS on the tile and on the top and passed every
own check (run `clean-signoff`). `signoff run --release` then passed on both
levels in that build with `signoff/pending` empty, and `make handoff`
gathered every hand-off view (run `release-1.0`). Release 1.0 is the layout
of commit 88ab575; later commits change only documents, run records and
the hand-off target's names of the IR maps.

## 1. Targets and results

The table compares the targets of the requirements with the figures of the
clean build of commit 88ab575 (run `clean-signoff` unless another run is
named).

| target (requirements) | specification | tile | top |
|---|---|---|---|
| core clock, setup at SS in every mode | 943 ps, 28 ps uncertainty, 5% OCV | +51.0 ps | +25.9 ps |
| hold at FF in every mode | 8 ps uncertainty | +8.7 ps | +3.8 ps |
| flat timing of the hierarchy | met at SS and FF | | +18.3 ps setup at SS, +4.1 ps hold at FF |
| port budgets | tile 330 ps, `fab_` 470 ps, `axi_` 850 ps, `tap_` 50% | met | met |
| tile utilization | 58% | 58.41% placed, 62.1% routed | |
| tile outline | 2.2:1, at most 7,622 um2, pins on one long edge | 129.492 x 58.860 um, 7,621.9 um2, 335 pins north | |
| plain channels between tiles | at most 10 um | | 9.9 um |
| SLVT share of each partition | at most 25% | 0% | 0% |
| static IR drop at 1.25 times the virus load | 3% per rail, shared 0.5% tile and 1.9% top at the virus load | 0.20% VDD, 0.17% VSS | 0.95% VDD, 0.77% VSS (estimate) |
| sum of both levels' worst drops, 1.25 times the virus load | 3% per rail | | 1.44% VDD, 1.18% VSS (estimate) |
| IR hot spots (specification, section 9.3) | none | none | none (estimate) |
| iteration interval, zero skew | at most 25 cycles | 25 | 25 |
| cells placed | about 206,000 in all | 22,891 each | 34,173 own, 217,301 in all |
| MBIST through the TAP user register on the final netlist | passes on all four SRAMs | | passes from three random starts and all ones |
| scan shift through every chain | 8 chains per level | 966 or 967 flip-flops | 8,586 to 8,595 flip-flops |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 |
| clock skew and mean insertion at SS (own report) | | 14.8 ps, 191 ps | 22.2 ps, 412 ps; `aclk` +31.0 ps from `clk` |
| mutants caught, all and control | at least 85% and 70% | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 |

The top's IR figures are estimates, since they rest on the SRAM power
figure on a typical-only SRAM view. The locked limit adds the
specification's 5 mW to the view's own power of about 3 mW, so sign-off
counts about 8 mW per SRAM and the figures are on the high side. The
sign-off command's clock skew figure of the top (254 ps) includes the
divider flop, which hangs on the `clk` trunk on purpose (run
`top-clock-divider`); the project's clock report lists it apart.

## 2. Open items

Every check of the clean build and of the release runs passes, and no item
is pending.

Known weaknesses, none of which fails a check:

- One top mutant survives: a clock-gate input inverted at a tile's CAM
  field, which loads the field half a cycle early. No testbench run checks
  the cycle in which a configuration word takes effect at the tile's port,
  since the interface specification gives no such latency (run
  `mutants-sharper`, Jonkoping-LTE specification, section 12.4). Two
  further survivors change no output, with written arguments there.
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
command's early checks on both levels.

Other targets:

| target | what it does |
|---|---|
| `make` (`make all`) | builds both levels from RTL to GDS, with the tile's views and the pictures |
| `make signoff` | `make all`, then the whole sign-off of the tile and of the top, and the project's own checks |
| `make handoff` | both levels' hand-off views in `build/handoff`: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC, pin order, virus activity and IR maps |
| `make ir-hotspots BLOCK=...` | IR hot spots of a level from its sign-off run, and at the top the sum of both levels |
| `make ir-maps` | the IR maps of both rails at both levels in `doc/images` |
| `make sim` | every bench run in Verilator |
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
|---|---|
| `rtl/` | SystemVerilog of the tile and the top, one module per file |
| `tb/` | self-checking testbench, reset X check, scan shift benches, SRAM and clock-gate models |
| `model/` | Murphi models, Python reference model and case generator |
| `tests/cases/` | generated classification cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: setup, floorplan, pins, power grid, placement, clock, routing, final stage per level |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool layer |
