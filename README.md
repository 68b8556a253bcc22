# Jonkoping-LTE

Jonkoping-LTE is the memory-ordering litmus test engine of a multicore
validation chip, built in the ASAP7 PDK for a core clock of 1.06 GHz (943 ps)
and, in release 3.0, 1.2 GHz (833 ps). Eight copies of one hardened tile each
act as one agent: four thread sequencers issue loads and stores into the
chip fabric with an LFSR-driven skew, the eight observed load values of an
iteration form a 64-bit tuple, a CAM of 32 masked allowed outcomes sorts
the tuple into one of 32 bins, and forbidden tuples land in bin 31. The top
programs the tiles over AXI4-Lite, drains their bin counters into a 64-test
histogram in four 256x64 SRAMs, biases the thread skews toward the
least-seen allowed outcomes, and runs March C- on the SRAMs through a user
data register of the chip's IEEE 1149.1 TAP.

![Routed top: eight tiles in two rows facing the spine, the four SRAMs in the spine centre](doc/images/jlte_top.png)

## 1. Targets and results

The table compares the targets of the requirements with the figures of
run `clean-signoff-2.1b`, the whole sign-off of a fresh clone at commit
6a6d2ec, with power and IR drop over the virus window. Every figure
equals the one recorded by the runs that signed the present layouts off:
`signoff-window` for the tiles and the tops of releases 2.0 and 3.0,
`signoff-sram-m7` for the tops of releases 1.0 and 1.1, and
`release-2.1-cells` for release 2.1's top. Release 2.1 is release 2.0's
top laid out again for less power (Jonkoping-LTE specification, section
16), and release 3.0 is the 1.2 GHz grade, whose targets are the
specification's at 833 ps (section 15).

| target (requirements) | specification | tile 1.0 | tile 1.1 | top 1.0 | top 1.1 | top 2.0 | top 2.1 | tile 3.0 | top 3.0 |
|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS (release run) | PASS (release run) | PASS | PASS |
| core clock, setup at SS in every mode | 943 ps (3.0: 833 ps), 28 ps uncertainty, 5% OCV | +51.0 ps | +35.5 ps | +21.5 ps | +21.5 ps | +81.2 ps | +46.8 ps | +34.3 ps | +42.1 ps |
| hold at FF in every mode | 8 ps uncertainty | +8.7 ps | +9.5 ps | +3.9 ps | +3.9 ps | +7.6 ps | +7.3 ps (+20.8 ps at SS) | +5.7 ps (+31.4 ps at SS) | +3.4 ps (+10.8 ps at SS) |
| flat timing of the hierarchy | met at SS and FF |  |  | +14.4 ps setup at SS, +3.6 ps hold at FF | +14.2 ps setup at SS, +4.2 ps hold at FF | +29.9 ps setup at SS, +9.5 ps hold at FF | +29.9 ps setup at SS, +8.1 ps hold at FF |  | +28.7 ps setup at SS, +7.9 ps hold at FF |
| port budgets | tile 330 ps, `fab_` 470 ps, `axi_` 850 ps, `tap_` 50% (3.0: 292, 416, 751 ps, 50%) | met | met | met | met | met | met | met | met |
| tile utilization | 58% | 58.41% placed, 62.1% routed | 62.08% routed (no placement stage of its own) |  |  |  | | 58.60% placed, 62.29% routed |  |
| tile outline | 2.2:1, at most 7,622 um2, pins on one long edge | 129.492 x 58.860 um, 7,621.9 um2, 335 pins north | unchanged (frozen check) |  |  | release 1.1's tile | release 1.1's tile | release 2.0's, 7,621.9 um2, 335 pins north | release 3.0's tile |
| plain channels between tiles | at most 10 um |  |  | 9.9 um | unchanged (frozen check) | 9.9 um | 9.9 um |  | 9.9 um |
| SLVT share of each partition | at most 25% | 0% | 0% | 0% | 0% | 0% | 0% at every stage | 0% at every stage | 0% at every stage |
| static IR drop at 1.25 times the virus load | 3% per rail, shared 0.5% tile and 1.9% top at the virus load | 0.20% VDD, 0.17% VSS | 0.20% VDD, 0.17% VSS | 0.89% VDD, 0.71% VSS (estimate) | 0.89% VDD, 0.71% VSS (estimate) | 0.93% VDD, 0.80% VSS (estimate) | 0.93% VDD, 0.80% VSS (estimate) | 0.22% VDD, 0.18% VSS | 0.90% VDD, 0.73% VSS (estimate) |
| sum of both levels' worst drops, 1.25 times the virus load | 3% per rail |  |  | 1.36% VDD, 1.10% VSS (estimate) | 1.36% VDD, 1.10% VSS (estimate) | 1.42% VDD, 1.22% VSS (estimate) | 1.42% VDD, 1.22% VSS (estimate) |  | 1.41% VDD, 1.14% VSS (estimate) |
| IR hot spots (specification, section 9.3) | none | none | none | none (estimate) | none (estimate) | none (estimate) | none (estimate) | none | none (estimate) |
| iteration interval, zero skew | at most 25 cycles | 25 | 25 | 25 | 25 | 25 | 25 | 25 | 25 |
| cells placed | about 206,000 in all | 22,891 each | 22,908 each | 35,945 own, 219,073 in all | 35,998 own, 219,262 in all | 27,631 own, 210,895 in all | 26,795 own, 210,059 in all | 22,748 each | 26,555 own, 208,539 in all |
| die area (release 2.0 and 2.1 targets) | at most 92,000 um2, width unchanged (2.1: 91,371 um2) | 7,621.9 um2 | 7,621.9 um2 | 100,432 um2 | 100,432 um2 | 91,371 um2 (550.26 x 166.05 um) | 91,371 um2 | 7,621.9 um2 | 91,371 um2 |
| virus power at SS over the virus window (release 2.0 and 2.1 targets) | at most 64.87 mW (2.1: 63.94 mW, and 7.11 mW of the top's own logic) | 3.06 mW, leakage 3.2% | 3.06 mW, leakage 3.2% | 64.85 mW, the top's own logic 8.41 mW (estimate) | 64.87 mW, the top's own logic 8.42 mW (estimate) | 63.94 mW, the top's own logic 7.49 mW (estimate) | 63.49 mW, the top's own logic 7.04 mW (estimate) | 3.55 mW, leakage 3.0% | 73.02 mW, the top's own logic 8.52 mW (estimate) |
| top cells placed, own (release 2.0 and 2.1 targets) | at most 30,000 (2.1: 27,000) |  |  | 35,945 | 35,998 | 27,631 | 26,795 |  | 26,555 |
| ECO cells added and nets rerouted (release 1.1 goals) | tile at most 80 and 200, top 300 and 600 |  | 19 added, 2 removed, 41 nets |  | 60 added, 7 removed, 144 nets |  |  |  |  |
| placed cells moved or resized by the ECO | none (frozen placement) |  | 0 |  | 0 |  | |  |  |
| MBIST through the TAP user register on the final netlist | passes on all four SRAMs |  |  | passes from three random starts and all ones | passes from three random starts and all ones | passes from three random starts and all ones | passes |  | passes |
| scan shift through every chain | 8 chains per level | 966 or 967 flip-flops | the same 8 chains, equal to 1.0 | 8,586 to 8,595 flip-flops | the same 8 chains, equal to 1.0 | 8,587 to 8,596 flip-flops | 8,587 to 8,596 flip-flops | 966 or 967 flip-flops | 8,595 to 8,596 flip-flops |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| clock skew and mean insertion at SS (own report) |  | 14.8 ps, 191 ps | 14.9 ps, 191 ps | 24.4 ps, 441 ps; `aclk` +17.2 ps from `clk` | 24.3 ps, 441 ps; `aclk` +17.3 ps from `clk` | 14.8 ps, 383 ps; `aclk` +10.8 ps from `clk` | 40.7 ps, 479 ps; `aclk` +21.6 ps from `clk` | 17.0 ps, 195 ps | 15.5 ps, 396 ps; `aclk` +10.1 ps from `clk` |
| bench runs, gate-level runs | all pass | 12, 24 | 12, 24 | 12, 24 | 12, 24 | 12, 24 | 12, 24 | 12, 24 | 12, 24 |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | 99.6%, 99.1% | 99.7%, 99.2% | 99.7%, 99.2% | 99.7%, 99.2% | 100%, 100% | 99.7%, 99.2% |
| mutants caught, all and control | at least 85% and 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 |

The top's IR figures are estimates, since they rest on the SRAM power
figure on a typical-only SRAM view. The sign-off command's clock skew of
the top includes the divider flop, which hangs on the `clk` trunk on
purpose (run `top-clock-divider`), and the project's clock report lists it
apart.

## 2. Status

**All five releases are signed off.** A clean build from a fresh clone at
commit 6a6d2ec (run `clean-signoff-2.1b`) rebuilt every layout to its
recorded digests and ran the whole `make signoff`, with releases 2.0, 2.1
and 3.0 as release runs. Every configuration gives SIGNOFF PASS, every
figure equals the recorded one, and every own check passes: the
four-state reset simulation, scan shift through every chain, flat timing
and the IR hot-spot check. Every release carries four mends of the top's
RTL: the tile totals after an AXI reset, the AXI outputs at power-up,
`fab_req_valid` in the first cycle of a core reset and the MBIST status
capture (specification, section 12.6). Sign-off averages power over the
virus window of the virus run, from its first fabric request to the end
of its final drain.

## 3. Open items

`signoff/pending` is empty. The release notes, the pictures of every
release, the departures from the architecture plan and the known
weaknesses, none of which fails a check, are in
[Jonkoping-LTE design releases](doc/releases.rst).

## 4. Building and testing

The project needs the installed sign-off command `signoff`, and only its
verdict SIGNOFF PASS counts as signed off. Synthesis, place and route, the
four-state simulator and the equivalence check are named only in `tools/`,
whose README lists their versions and the step each one runs. Verilator,
OpenROAD (pictures), KLayout (GDS merge) and rumur (models) are open tools.
A machine with these also needs `apt-get install make git bc
python3-docutils python3-numpy python3-pil`, which `.ci/run` installs. `make
check-prereq` names any command or module that is missing.

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's tests, the sign-off command's `lock`,
`design`, `bench` and `mutants` checks, the four-state reset simulation,
the tile flow through placement with its own checks and equivalence, and
the early checks of both levels, then the same function checks of release
1.1's patched sources and the lock checks of releases 2.0, 2.1 and 3.0.

`make` builds release 1.0 from RTL to GDS, and `make signoff` rebuilds all
five releases from a clean checkout and runs their whole sign-off and the
project's own checks. `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_RELEASE=` does the same and renews `runs/signoff.csv`, without the
release bars. `build/` holds every result and is not committed,
and a stage is redone when the content of its inputs changes. The make
targets and the repository's folders are listed in
[Jonkoping-LTE design releases, sections 8 and 9](doc/releases.rst).
