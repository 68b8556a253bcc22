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

**Status: both levels give SIGNOFF PASS** (runs `tile-signoff-fourth` and
`top-signoff-fourth`), on layouts built step by step in this pass. A
`make signoff` from one clean checkout has not been run yet, so the
release condition of one clean build is still open; `signoff/pending` is
empty. The known weaknesses are listed in section 2.

## 1. Targets and results

The table compares the targets of the requirements with the figures measured
so far. The last column names the run in `runs/` that made each figure.

| target (requirements) | specification | tile | top | run |
|---|---|---|---|---|
| core clock, setup at SS in every mode | 943 ps, 28 ps uncertainty, 5% OCV | +50.9 ps | +30.7 ps | `tile-signoff-fourth`, `top-signoff-fourth` |
| hold at FF in every mode | 8 ps uncertainty | +8.7 ps | +1.7 ps | `tile-signoff-fourth`, `top-signoff-fourth` |
| flat timing of the hierarchy | met at SS and FF | | +23.5 ps setup, +4.8 ps hold at FF | `top-abstract-keepout` |
| port budgets | tile 330 ps, `fab_` 470 ps, `axi_` 850 ps, `tap_` 50% | met | met | sign-off `sdc` and `slack` checks |
| tile utilization | 58% | 58.4% placed, 62.1% routed | | `tile-place-scan-trees`, `tile-signoff-fourth` |
| tile outline | 2.2:1, pins on one long edge | 129.492 x 58.860 um, 335 pins north | | `tile-place-scan-trees` |
| plain channels between tiles | at most 10 um | | 9.9 um | `top-floorplan-checks` |
| SLVT share of each partition | at most 25% | 0% | 0% | `make report-cells` |
| static IR drop at the virus load (3% at 1.25x) | 2.4%, shared 0.5% tile and 1.9% top | 0.22% VDD, 0.28% VSS | 1.41% VDD, 1.24% VSS (estimate) | `tile-signoff-fourth`, `top-signoff-fourth` |
| iteration interval, zero skew | at most 25 cycles | 25 | 25 | bench `+test=throughput` |
| cells placed | about 206,000 in all | 22,807 each | 41,203 own, 223,659 in all | `tile-signoff-fourth`, `top-signoff-fourth` |
| MBIST through the TAP user register on the final netlist | passes on all four SRAMs | | passes from three random starts and all ones | sign-off `gatesim`, `top-signoff-fourth` |
| scan shift through every chain | 8 chains per level | 966 to 967 flops | 8,802 to 8,811 flops | `make scan-sim` |
| DRC, LVS, router markers | none | 0, pass | 0, pass | `tile-signoff-fourth`, `top-signoff-fourth` |
| clock skew and insertion at SS | | 15.1 ps, 191 ps | port registers within 15.8 ps of the 403 ps mean | `tile-signoff-fourth`, `top-signoff-fourth` |

The IR figures of the top are estimates, since they rest on the
specification's 5 mW per SRAM. The locked limit adds this figure to the
SRAM view's own power, so sign-off counts about 8 mW per SRAM and the drop
is on the high side.

## 2. Open items

The tile's whole run gives SIGNOFF PASS (run `tile-signoff-fourth`), and so
does the top's, whose levels check reads the tile's run on the same GDS (run
`top-signoff-fourth`). Still open is a `make signoff` from one clean
checkout, which rebuilds both levels and runs the command and the own
checks in one call.

Known weaknesses, none of which fails a check:

- After `trst_n` with `tck` stopped, the first capture of the TAP user data
  register can show an MBIST done from before the reset, because the status
  synchronizer into `tck` has no reset (case W1 of the design review). A
  second capture shows the true state.
- With the current testbench the mutants check catches 30 of 30 and 20 of
  20 control mutants in the tile, and 29 of 30 and 18 of 20 in the top (run
  `mutants-sharper`). Two of the top's survivors change no output. The
  third, a CAM field that loads half a cycle early, shows only at the
  tile's own port, where no run checks the cycle in which a configuration
  word takes effect (Jonkoping-LTE specification, section 12.4).
- The top's hold slack at FF is +1.7 ps on the fabric response inputs,
  whose minimum input delay is 0 from the mean clock.
- The top's clock skew figure is 220 ps at SS (run `top-signoff-fourth`), because some registers are
  clocked about 200 ps before the 403 ps mean. The clock divider's
  flip-flop is one of them, clocked from the trunk on purpose so that
  `aclk` follows `clk` closely; the others were not analysed. The port
  registers lie within 15.8 ps of their mean and every timing check passes.
- The testbench run `+test=program` joined the sign-off list of runs after
  the two whole runs above; the bench's own check of the twelve runs passes
  (16 of 16 items), but no whole run has been made with it yet.

## 3. Building and testing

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
