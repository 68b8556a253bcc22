=============
Design review
=============

Before design work, concrete cases worked through the architecture against
the requirements showed the faults listed below. The table gives each
failing case, its severity, the fix that the specification now contains and
the test or run that covers it. Cases R1 to R12 come from the first review
and S1 to S3 from a second review of the corrected architecture. Cases M1 to
M4 were found by the Murphi models and the reference model. Case W1 is a
weakness found later by reasoning and fixed after the RTL freeze. Cases E1
to E3 come from the review of the release 1.1 plan, the forbidden stop made
as a functional ECO (interface specification, section 11.4). Cases F1 to
F5 come from the review of the release 2.0 plan, the top in a compact
outline, and cases F6 to F8 were found in its layout trials, its first
sign-off and its flat timing. Cases G1 to G5 come from the review of the
release 3.0 plan, the 1.2 GHz grade, which also read release 2.0 as built
and reported no fault in its two departures from its plan. Cases H1 to H5
come from the review of the release 2.1 plan, the compact top laid out
again for less power. Section
numbers refer to the Jonkoping-LTE specification unless the interface
specification is named.

The covering column says what has run. Every testbench run named there
passes in Verilator and in the four-state simulator. At the top's third
sign-off (run ``top-signoff-third``) the testbench passed all 15 items, the
gate-level simulation all 22 items on the synthesized and the final netlist,
and coverage, and 93.3% of the mutants were caught; its fourth whole run
passed every check (run ``top-signoff-fourth``). The tile's fourth whole
run passed every check, with 27 of 30 mutants and 20 of 20 control mutants
caught (run ``tile-signoff-fourth``).

+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| case | failing case                             | severity | fix or reason for none                   | covering test or run               |
+======+==========================================+==========+==========================================+====================================+
| R1   | Bins 2k and 2k+1 share one word of a     | serious  | The accumulator holds the even bin's sum | The classify and drain model       |
|      | single-port SRAM without a write mask.   |          | for one cycle and updates each word with | passes, and with the even-bin hold |
|      | Drained in consecutive cycles, the odd   |          | one read and one write per pair. Two     | switched off gives the             |
|      | bin reads the word before the even bin's |          | pairs of one bank start at least 4       | counterexample of a lost even      |
|      | write and then overwrites it, so every   |          | cycles apart (section 7.4).              | count. Bench runs ``histogram``    |
|      | drain loses 16 of 32 bins.               |          |                                          | and ``classify`` pass.             |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R2   | The iteration ended on its eighth load.  | serious  | An iteration ends when every thread has  | The fabric port model passes: no   |
|      | A trailing store skewed by 30 cycles had |          | retired its last operation, the tag      | tag is issued while a message with |
|      | not issued, or a store response delayed  |          | table is empty and the counter is        | it is in the fabric, and no fence  |
|      | by 40 cycles was still outstanding when  |          | written, and the final drain waits until | is released early. Bench run       |
|      | the restart issued its tag again. The    |          | every tile is idle (section 6.2). With   | ``ordering`` passes.               |
|      | old response was credited to the new     |          | zero skew an iteration still takes 25    |                                    |
|      | request and could release a fence early, |          | cycles.                                  |                                    |
|      | and the final drain charged in-flight    |          |                                          |                                    |
|      | counts to the next test.                 |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R3   | A single-register spine stage with ready | serious  | Every request stage is a two-entry skid  | Bench run ``throughput`` gives an  |
|      | from its own state passes one request    |          | buffer with ready from a flip-flop, and  | iteration every 25 cycles, and     |
|      | every second cycle, which makes an       |          | the response stages are single registers | ``ordering`` passes. The routed    |
|      | iteration 36 cycles long. With ready     |          | with ready at 1 outside reset (section   | top meets setup at SS by +30.7 ps  |
|      | passed through, the ``fab_`` ready input |          | 7.2). The top's size rises (section      | and hold at FF by +1.7 ps (run     |
|      | reaches the tile pin near 700 ps against |          | 11.2).                                   | ``top-signoff-third``).            |
|      | its 330 ps budget.                       |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R4   | ``rst_n`` alone while the fabric holds a | serious  | The tag carries a 2-bit run generation   | The fabric port model with two     |
|      | response for tag 0. The spine took       |          | from the AXI domain, which ``rst_n``     | core resets passes. Bench run      |
|      | responses for a tile still in reset, and |          | does not clear. A tile drops and counts  | ``reset_core`` passes.             |
|      | after the restart thread 0 took the      |          | every response whose tag is not          |                                    |
|      | stale response as the value of its new   |          | outstanding or whose generation is old.  |                                    |
|      | tag 0, which can classify as forbidden.  |          | The attach stage and channel leave reset |                                    |
|      |                                          |          | with their tile (section 4).             |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R5   | A TAP user register bit that powers up   | serious  | ``trst_n`` clears the register           | Bench run ``mbist``, with ``tck``  |
|      | as a set MBIST request stays set while   |          | asynchronously, its flip-flops stay out  | stopped and ``trst_n`` low, passes |
|      | ``trst_n`` is low with ``tck`` stopped.  |          | of scan, and a ``clk``-synchronized copy | on the synthesized and the final   |
|      | MBIST then starts by itself after        |          | of ``trst_n`` holds MBIST off (section   | netlist from three random starts   |
|      | ``rst_n`` and overwrites the histogram.  |          | 4).                                      | and from all ones (run             |
|      |                                          |          |                                          | ``top-signoff-third``).            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R6   | Nothing cleared the histogram. The first | serious  | The first drain of a run writes its      | Bench run ``histogram``, which     |
|      | drain after power-up, or of a reused     |          | sums, CLEAR writes a row to 0, and the   | runs one test number twice, passes |
|      | test number, added onto old contents,    |          | contents after power-up, each reset and  | on the synthesized and the final   |
|      | and feedback chose its bin from them.    |          | MBIST are specified (interface           | netlist from three random starts   |
|      |                                          |          | specification, section 11.3).            | and from all ones (run             |
|      |                                          |          |                                          | ``top-signoff-third``).            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R7   | A 134-bit CAM entry written in 32-bit    | minor    | One clock gate per 32-bit field (section | The first synthesis has 5 clock    |
|      | words behind one clock gate needs hold   |          | 6.1).                                    | gates per entry and 9,195 CAM      |
|      | multiplexers on 102 bits.                |          |                                          | cells at 32 entries (runs          |
|      |                                          |          |                                          | ``tile-entries-trial`` and         |
|      |                                          |          |                                          | ``tile-cts-first``). Bench run     |
|      |                                          |          |                                          | ``classify`` with entry words      |
|      |                                          |          |                                          | written in random order passes.    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R8   | The MBIST result crosses from ``clk`` to | serious  | The fail bits change only one cycle      | Bench run ``mbist_fail`` captures  |
|      | ``tck``, and a capture could take done   |          | before done rises. The TAP side takes    | at the shortest path after a       |
|      | with fail bits still changing. The fail  |          | them at the edge on which the            | retest request and at once after a |
|      | bits were also cleared with done by a    |          | synchronized done rises and holds them   | core reset. It fails on the        |
|      | request or a core reset while the        |          | while it reads 1. Running and done never | earlier RTL with captures of 01    |
|      | synchronized done still read 1, so a     |          | change in the same cycle, and a capture  | and passes on the fixed RTL. The   |
|      | capture could show a failing SRAM as     |          | shows both at 1 as done (section 3).     | clock-domain crossing check lists  |
|      | passed, and running and done could be    |          |                                          | the held word as qualified and has |
|      | taken half old and half new.             |          |                                          | not yet been run on the fixed RTL. |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R9   | With the divider bypassed by             | minor    | Capture is applied at the shift clock,   | The tile meets both modes at SS    |
|      | ``test_mode``, no mode timed the scan    |          | and ``shift`` leaves ``scan_en`` free so | and FF through the clock tree and  |
|      | capture paths.                           |          | that shift and capture paths are timed   | routing (runs ``tile-cts-first``   |
|      |                                          |          | at 10 ns (section 5).                    | and ``tile-route-first``), and the |
|      |                                          |          |                                          | placed top has +766 ps in          |
|      |                                          |          |                                          | ``shift`` (run                     |
|      |                                          |          |                                          | ``top-place-final``). Sign-off     |
|      |                                          |          |                                          | timing passes in both modes at     |
|      |                                          |          |                                          | both levels, with ``shift`` hold   |
|      |                                          |          |                                          | at FF +2.6 ps in the top (runs     |
|      |                                          |          |                                          | ``tile-signoff-third`` and         |
|      |                                          |          |                                          | ``top-signoff-third``).            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R10  | The IR split gave budget where the drop  | minor    | 0.5% to the tile and 1.9% to the top     | At the virus window the drop on    |
|      | is not, and the SRAM cluster is the      |          | from the bumps, at SS. Every SRAM has a  | VDD and VSS is 0.20% and 0.17% in  |
|      | densest load.                            |          | bump of each net within 33 um, M5 and M6 | the tile (run ``signoff-window``)  |
|      |                                          |          | straps of its own at half the spine's    | and 0.89% and 0.71% in the top,    |
|      |                                          |          | pitch and M7 straps at a quarter of it,  | 1.09% and 0.88% together against   |
|      |                                          |          | and the tile's analysis is fed at the M7 | 2.4%, with no hot spot (run        |
|      |                                          |          | crossings. The M8 and M9 mesh runs at    | ``signoff-sram-m7``). Widening the |
|      |                                          |          | its largest width, and no cell stands on | M8 and M9 mesh took the SRAM       |
|      |                                          |          | a row's stretch beyond its last M5 feed  | cluster's drop from 3.94% to 1.36% |
|      |                                          |          | (section 9).                             | of VDD (run                        |
|      |                                          |          |                                          | ``top-signoff-first``), and the    |
|      |                                          |          |                                          | SRAM grid, the moved bump rows and |
|      |                                          |          |                                          | the keep-out beside the outer      |
|      |                                          |          |                                          | SRAMs took it to 0.95% (runs       |
|      |                                          |          |                                          | ``top-ir-sram-grid`` to            |
|      |                                          |          |                                          | ``top-ir-outer-sides``). The top's |
|      |                                          |          |                                          | figures and the sums rest on the 5 |
|      |                                          |          |                                          | mW SRAM figure and are estimates.  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R11  | The tile's cell estimate and its outline | minor    | The first synthesis set                  | The first synthesis gives 19,348   |
|      | described different tiles. At 24 entries |          | ``ALLOWED_ENTRIES`` to 32, the outline   | cells at 32 entries (run           |
|      | the unit estimate gives 18,400 to 20,600 |          | and die follow from it, and the estimate | ``tile-entries-trial``). The       |
|      | cells, not 24,000.                       |          | is corrected to the 22,807 cells of the  | floorplan check missed once on CAM |
|      |                                          |          | routed tile, since the range cannot      | registers in the edge band and one |
|      |                                          |          | reach 24,000 (sections 8.1 and 11.1).    | pin out of order, then passed (run |
|      |                                          |          |                                          | ``tile-place-band-leak``). The     |
|      |                                          |          |                                          | placed tile is 2.2000 at 58.44%    |
|      |                                          |          |                                          | (run ``tile-place-scan-trees``),   |
|      |                                          |          |                                          | and the routed tile holds 22,807   |
|      |                                          |          |                                          | cells at 62.1% (runs               |
|      |                                          |          |                                          | ``tile-hold-margin`` and           |
|      |                                          |          |                                          | ``tile-signoff-third``).           |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R12  | Each spine end carries 816 ``fab_``      | minor    | Spine ends of 62.1 um, and the AXI, TAP, | The floorplan check, which holds   |
|      | pins, and about 1,000 where the AXI and  |          | clock, reset and scan ports through the  | the pins of each edge two tracks   |
|      | TAP ports enter, which a 52 um end       |          | centre channels (section 8.2).           | apart, passes on the placed top    |
|      | cannot hold at two tracks a pin on M4    |          |                                          | and fails on a copy with a tile    |
|      | and M6.                                  |          |                                          | and an SRAM turned and a tile      |
|      |                                          |          |                                          | moved (run                         |
|      |                                          |          |                                          | ``top-floorplan-checks``). The top |
|      |                                          |          |                                          | routes with 2 gcell edges over the |
|      |                                          |          |                                          | adjusted capacity, all with free   |
|      |                                          |          |                                          | tracks, and no router violation,   |
|      |                                          |          |                                          | and sign-off's routing check finds |
|      |                                          |          |                                          | no marker once the tile abstract   |
|      |                                          |          |                                          | keeps its obstructions clear of    |
|      |                                          |          |                                          | the pins (runs                     |
|      |                                          |          |                                          | ``top-abstract-keepout`` and       |
|      |                                          |          |                                          | ``top-signoff-third``).            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| S1   | Store buffering, with thread 0 writing x | serious  | Stores carry a pass number made of the   | Bench run ``stale`` passes.        |
|      | then reading y and thread 1 writing y    |          | run number and the wrap count, and a     |                                    |
|      | then reading x. The forbidden result     |          | load carrying another pass number reads  |                                    |
|      | (0,0) needs x and y at 0. After an       |          | as the initial value 0. Software gives   |                                    |
|      | address wrap or a rerun at the same      |          | each run a new run number on a memory    |                                    |
|      | base, both hold 1 from an earlier        |          | window. The fix adds no requests or      |                                    |
|      | iteration, both loads return 1 and the   |          | cycles (interface specification, section |                                    |
|      | tile counts the allowed (1,1), missing   |          | 6.2).                                    |                                    |
|      | the violation.                           |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| S2   | The asynchronous assertion of ``rst_n``  | serious  | Both edges of ``rst_n`` and ``arst_n``   | Bench run ``reset_all`` with every |
|      | reaches synchronous-reset flip-flops at  |          | are synchronized in ``clk`` without an   | reset at its minimum length at     |
|      | any point of the cycle, untimed. Falling |          | asynchronous clear, ``aclk`` keeps       | every cycle of an AXI-to-core      |
|      | 100 ps before an edge during a histogram |          | running during either reset alone, and   | transfer from a random start, and  |
|      | write, it clears some address bits while |          | the minimum lengths cover the            | the four-state reset simulation    |
|      | the write enable stays 1, so a count     |          | synchronizers (section 4).               | pass.                              |
|      | lands in another test's row, and         |          |                                          |                                    |
|      | metastable flip-flops feed the running   |          |                                          |                                    |
|      | ``aclk`` domain. ``arst_n`` alone does   |          |                                          |                                    |
|      | the same to configuration writes.        |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| S3   | ``rst_n`` and ``arst_n`` together clear  | serious  | The fabric answers within 1,024 cycles,  | The fabric port model with the     |
|      | the tag table and the generation while   |          | the top issues no START for 1,024 cycles | quiet time switched off gives both |
|      | the fabric still holds a load. The next  |          | after any core reset, START requires     | cases as counterexamples, and      |
|      | run uses generation 1 again, the old     |          | every tile idle with an empty tag table, | passes with it even without the    |
|      | response matches operation 0 and shifts  |          | and the generation stays as a second     | generation compare. Bench run      |
|      | every later tuple. After ``rst_n`` alone |          | guard (section 7.3).                     | ``reset_core`` passes.             |
|      | the 2-bit generation repeats at the      |          |                                          |                                    |
|      | fourth start.                            |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| M1   | The tiles' busy status reaches run       | serious  | Run control ignores the tiles' idle      | The fabric port model with the     |
|      | control 6 cycles after a START is        |          | status for 8 cycles after issuing a      | hold-off switched off gives the    |
|      | issued. Run control takes an idle status |          | START (section 7.3). A RUN start to a    | counterexample. Bench run          |
|      | sampled before the RUN start reached the |          | busy tile is not supported.              | ``classify`` passes.               |
|      | tiles, ends the run at once with done    |          |                                          |                                    |
|      | set early, and the next START reaches    |          |                                          |                                    |
|      | busy tiles.                              |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| M2   | The feedback pass started with the last  | serious  | The feedback pass starts after the       | The classify and drain model with  |
|      | drain request. The last index needs      |          | drain's last histogram write (section    | the fix switched off gives the     |
|      | about 5 cycles to its SRAM write, so the |          | 7.4).                                    | counterexample. Bench run          |
|      | pass read word 1 before the drain wrote  |          |                                          | ``histogram`` with the least count |
|      | it and could pick another bin.           |          |                                          | in the last pair written passes.   |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| M3   | A periodic drain that falls due during a | minor    | The drain interval restarts when the     | The classify and drain model       |
|      | feedback pass lets the pass read words   |          | feedback pass has ended, so a periodic   | passes with the rule and first     |
|      | of two drains.                           |          | drain never falls due during one         | found the case as an assertion.    |
|      |                                          |          | (section 7.3).                           | Bench run ``histogram`` with       |
|      |                                          |          |                                          | back-to-back drains passes.        |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| M4   | ``TILE_ITER`` taken from the final drain | minor    | ``TILE_ITER`` accumulates over the       | The reference model accumulates    |
|      | alone holds only the iterations since    |          | drains of a run, like ``TILE_DROP`` and  | it. Bench run ``classify``         |
|      | the previous periodic drain, because     |          | ``TILE_SLIP`` (section 7.3).             | compares it with ``ITER_LIMIT``    |
|      | every drain clears index 32.             |          |                                          | and passes.                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| W1   | The two-stage synchronizer that carries  | minor    | ``trst_n`` clears the synchronizer       | Bench run ``mbist`` asserts        |
|      | MBIST running and done into ``tck``      |          | asynchronously, like the data register   | ``trst_n`` with ``tck`` stopped    |
|      | (``jlte_tap_dr``) has no reset. After    |          | (``jlte_sync2_clear``, section 4). The   | after MBIST is done and checks     |
|      | ``trst_n`` with ``tck`` stopped it still |          | change was made after the RTL freeze     | that the first capture reads 0. It |
|      | holds done from before the reset, while  |          | and is recorded in section 12.6.         | fails on the frozen RTL with a     |
|      | the MBIST controller itself is reset, so |          |                                          | capture of 01 and passes on the    |
|      | the first capture can show that done. A  |          |                                          | fixed RTL (run                     |
|      | second capture shows the true state.     |          |                                          | ``top-spine-fields``).             |
|      | Behind an IEEE Std 1149.1 controller,    |          |                                          |                                    |
|      | the instruction scan that must select    |          |                                          |                                    |
|      | the register after a TAP reset gives the |          |                                          |                                    |
|      | synchronizer more than two ``tck`` edges |          |                                          |                                    |
|      | before the first capture, so only ports  |          |                                          |                                    |
|      | driven directly, as in the testbench,    |          |                                          |                                    |
|      | see the stale done.                      |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| E1   | "With both bits at 0 every function is   | minor    | The plan names the two address           | The four-state reset check on the  |
|      | that of release 1.0" was false at the    |          | exceptions. Bit 25 is 0 after            | patched RTL reads ``STATUS`` after |
|      | register ports. After reset a read of    |          | ``arst_n`` and kept across ``rst_n``     | reset. The release 1.0 runs, whose |
|      | AXI 0x00024 answered SLVERR in release   |          | alone like done. The register map and    | access-rule checks change only for |
|      | 1.0 and OKAY in 1.1, a ``CONFIG`` write  |          | access rules of the interface            | the two addresses, pass on the     |
|      | to ``cfg_addr`` 0x04D was ignored and    |          | specification (sections 8, 10.1, 10.2)   | patched design (run                |
|      | now writes ``MODE``, and ``STATUS`` bit  |          | name both.                               | ``bench-forbidden-stop``).         |
|      | 25 had no reset value, so a read after   |          |                                          |                                    |
|      | ``arst_n`` before any START was X in the |          |                                          |                                    |
|      | four-state simulation.                   |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| E2   | The testbench had no room for a new run. | minor    | First fix: release 1.1 added a           | The classify run fails on the      |
|      | The plan allowed at most twelve runs and |          | thirteenth run. That broke the           | release 1.0 RTL at the forbidden   |
|      | release 1.0 has twelve, so the stop      |          | twelve-run rule of the plan (sections 8  | stop's first check and passes on   |
|      | function needed either a thirteenth or a |          | and 9.1) and of the sign-off command's   | the patched copy, and mutants and  |
|      | changed release 1.0 run.                 |          | bench rules, and both ECO configurations | coverage of both ECO               |
|      |                                          |          | ended SIGNOFF OPEN on the run count (run | configurations are no lower than   |
|      |                                          |          | ``clean-signoff-1.1``). Correction:      | with thirteen runs (run            |
|      |                                          |          | release 1.1 keeps release 1.0's twelve   | ``bench-twelve-runs``). The runs   |
|      |                                          |          | runs, and the forbidden stop's cases run | item of both ECO configurations    |
|      |                                          |          | in ``+test=classify`` after the          | passes (run                        |
|      |                                          |          | classification cases (Jonkoping-LTE      | ``clean-signoff-1.1b``).           |
|      |                                          |          | specification, section 12.7). No check   |                                    |
|      |                                          |          | is dropped, and each keeps its message.  |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| E3   | The frozen table kept placement while a  | serious  | ECO repair adds buffers in free sites    | The frozen check of both ECO       |
|      | goal allowed cells to move. An ECO       |          | and resizes or moves no placed cell, and | sign-off configurations            |
|      | repair that upsizes a placed driver of   |          | the goals bound cells added and nets     | (``jlte_tile_stop``,               |
|      | the new logic legalizes it to a new      |          | rerouted only.                           | ``jlte_top_stop``), which passes   |
|      | site, which the kept placement fails     |          |                                          | in runs ``clean-signoff-1.1`` and  |
|      | whatever the goal allows.                |          |                                          | ``clean-signoff-1.1b``, on ECO     |
|      |                                          |          |                                          | layouts equal to release 1.1's     |
|      |                                          |          |                                          | recorded digests.                  |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| F1   | The turned SRAMs lose their supply grid. | serious  | The plan gave each turned SRAM a grid of | The via count on every bar and     |
|      | Each SRAM takes its supply on 55 M4 bars |          | its own. The SRAMs could not be turned   | each SRAM pin's drop against the   |
|      | per net; turned, the bars run parallel   |          | (case F6), so they keep release 1.0's    | hot-spot floor: worst 5.82 mV on   |
|      | to M5, and only four or five bars per    |          | orientation and grid, whose M5 straps    | VDD, 0.16 mV under it (run ``top-  |
|      | net lie under a strap of their own net.  |          | cross every bar with 14 cuts a bar, and  | compact-signoff``). Sign-off's     |
|      |                                          |          | whose M7 straps run at 2.70 um.          | grid and IR checks pass (run       |
|      |                                          |          |                                          | ``clean-signoff-2.0``).            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| F2   | A bump row over the SRAMs leaves room    | serious  | Four rows at 25 and 75 um either side of | The floorplan stops when fewer     |
|      | for three rows only, with one net 50 um  |          | the spine's centre line, whose outer     | than four rows with whole pads fit |
|      | from each SRAM.                          |          | pads must lie inside the die: the die is | (130, 150 and 168 rows tried, run  |
|      |                                          |          | at least 166 um tall and the spine 169   | ``top-compact-floorplan``). The IR |
|      |                                          |          | rows. With the SRAMs at the spine's      | hot-spot report lists each SRAM's  |
|      |                                          |          | ends, the columns stand on the die's     | pin drop per rail (run             |
|      |                                          |          | centre line and every 50 um, so the      | ``top-compact-signoff``).          |
|      |                                          |          | outermost columns stand over the SRAM    |                                    |
|      |                                          |          | pairs. The integration notes, section    |                                    |
|      |                                          |          | 11.3, give the bump centres. The review  |                                    |
|      |                                          |          | of release 3.0 read this departure as    |                                    |
|      |                                          |          | section 10.5 of the plan states it and   |                                    |
|      |                                          |          | reported no fault.                       |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| F3   | The scan row said every top flip-flop,   | minor    | The TAP user register, the synchronizers | Scan shift through every chain,    |
|      | although the TAP user register, the      |          | and the divider stay off scan as in      | with the top's 6,872 scan flip-    |
|      | synchronizers and the divider stay off   |          | release 1.0, and the six flip-flops of   | flops traced on the chains against |
|      | scan.                                    |          | the forbidden stop are on scan.          | the netlist's (run ``top-compact-  |
|      |                                          |          |                                          | signoff``).                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| F4   | The unbuffered M7 wire from a port       | minor    | The specification, section 14.2, gives   | The fabric paths' worst slack in   |
|      | buffer to its pin is longer than stated, |          | the wire and fences the port stage with  | every mode: hold at FF +13.1 ps    |
|      | and the new short paths lie between the  |          | the attach stage in front of its tile.   | attach to port stage, +12.7 ps     |
|      | attach-stage and port-stage registers.   |          | The route repeats the routed hold repair | back, +15.2 ps from the ``fab_``   |
|      |                                          |          | with a 14 ps margin (case F8).           | inputs (run ``top-compact-         |
|      |                                          |          |                                          | signoff``).                        |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| F5   | The plan both froze the RTL and allowed  | minor    | Release 2.0 keeps release 1.1's RTL and  | Equivalence and RTL checks of      |
|      | a change with a reason.                  |          | synthesized netlist unchanged.           | ``jlte_top_compact`` against the   |
|      |                                          |          |                                          | patched RTL, and the port-list     |
|      |                                          |          |                                          | check against release 1.1 (runs    |
|      |                                          |          |                                          | ``top-compact-signoff`` and        |
|      |                                          |          |                                          | ``clean-signoff-2.0``).            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| F6   | Turned SRAMs cannot be routed. Their M4  | serious  | The SRAMs stand upright in pairs at the  | Trials C, T8 to T12, U1 and E1     |
|      | pins face along M4's direction and are   |          | spine's ends, where no wire runs past    | (run ``top-compact-floorplan``).   |
|      | reached only by M4 wire against it, on a |          | them (specification, section 14.2).      | The chosen floorplan routes with   |
|      | vertical M4 track; the write data and    |          | Upright in the middle of the 45.63 um    | no marker, and sign-off's routing, |
|      | address pins stand a third of a track    |          | spine, they overflowed global route.     | DRC and LVS checks pass (run       |
|      | off the kit's grid, and 288 of 556 pins  |          | This change of the plan has had no       | ``clean-signoff-2.0``).            |
|      | had no access point on any grid tried.   |          | review of its own. The review of release |                                    |
|      |                                          |          | 3.0 read this departure as section 10.5  |                                    |
|      |                                          |          | of the plan states it and reported no    |                                    |
|      |                                          |          | fault.                                   |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| F7   | A top wire of another net in a tile      | serious  | The compact floorplan closes every tile  | Sign-off's LVS check passes on the |
|      | pin's window shorts that pin's net       |          | on M2 to M5 but for its 0.4 um strip of  | second and later runs (runs ``top- |
|      | inside the tile, since the tile's        |          | pins; the top routes only M7 over a      | compact-signoff`` and ``clean-     |
|      | abstract clears the window of the pin    |          | tile.                                    | signoff-2.0``).                    |
|      | net's own wire. The first sign-off found |          |                                          |                                    |
|      | one such LVS short over tile 4.          |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| F8   | Flat timing counts the fabric ports'     | minor    | The compact top's route repeats the      | Flat timing: +10.2 ps hold at FF   |
|      | budget from the mean arrival of every    |          | routed hold repair with a 14 ps margin.  | and +29.9 ps setup at SS (run      |
|      | register, tiles included, and read the   |          | Flat timing now counts the fabric and    | ``top-compact-signoff``).          |
|      | fabric inputs' hold at -3.9 ps at FF     |          | AXI budgets from the mean arrival of the |                                    |
|      | where the top's session read +4.3 ps.    |          | top's own registers (case G2), and       |                                    |
|      |                                          |          | release 2.0 keeps the repeat as its      |                                    |
|      |                                          |          | grade's routed hold margin, so that its  |                                    |
|      |                                          |          | layout equals its digests.               |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| G1   | The tile's outline has no room for the   | serious  | The tile's placed utilization is a       | The floorplan check on the grade's |
|      | area that closure adds: at 58% it holds  |          | release 3.0 target, 58% within 2 points, | placed tile: 58.60%. The routed    |
|      | 4,420.7 um2 of cells, the outline cannot |          | and closure uses the moves that add no   | tile holds 22,748 cells at 62.29%  |
|      | grow, and the worst path must become     |          | area first: setup repair sizes cells     | against release 1.1's 62.08%, with |
|      | 8.5% faster.                             |          | between regular and low threshold, and   | no SLVT cell (runs                 |
|      |                                          |          | SLVT is reached only by a second pass on | ``grade-1200-first`` and           |
|      |                                          |          | failing paths (specification, section    | ``clean-signoff-3.0b``).           |
|      |                                          |          | 15.2).                                   |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| G2   | The fix of the fabric clock reference    | serious  | Flat timing counts the fabric and AXI    | Flat timing of release 3.0 at SS   |
|      | had no place in the grade's values:      |          | budgets from the mean clock arrival of   | and FF lists the fabric inputs'    |
|      | without the 14 ps margin release 2.0 no  |          | the top's own registers, and the         | hold. Release 2.0 equals its       |
|      | longer rebuilds to its digests, with it  |          | integration notes, section 12.2, state   | digests (runs                      |
|      | release 3.0 carries hold buffers it does |          | it. The routed hold margin is a grade    | ``grade-shared-scripts`` and       |
|      | not need.                                |          | value: 14 ps for release 2.0, and 8 ps   | ``clean-signoff-3.0b``). The final |
|      |                                          |          | for release 3.0, since sign-off read two | netlists hold 2,079 hold buffers   |
|      |                                          |          | fabric inputs' hold at FF 1.1 ps short   | in release 3.0 and 2,814 in        |
|      |                                          |          | with the release top's own 4 ps          | release 2.0 (run                   |
|      |                                          |          | (specification, section 15.4).           | ``clean-signoff-3.0b``).           |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| G3   | The tile's 292 ps port budgets are not   | minor    | Not taken into the lock. The budgets     | The tile configuration's port      |
|      | locked, so a kinder split could pass the |          | stand in the tile's configuration, as    | entry at 292 ps, which sign-off's  |
|      | tile and ask more of the spine.          |          | the 330 ps budgets do at 1.06 GHz, and   | port check of jlte_tile_1200       |
|      |                                          |          | flat timing times the real paths across  | holds, and flat timing at SS and   |
|      |                                          |          | the boundary at 833 ps.                  | FF into and out of the tiles (run  |
|      |                                          |          |                                          | ``clean-signoff-3.0b``).           |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| G4   | aclk_phase had no port budget in the     | minor    | The top's limits give it 416 ps of clk   | Sign-off's port check of           |
|      | grade's limits, so the locked file left  |          | in functional and MBIST mode, the fabric | jlte_top_1200 (run                 |
|      | it unchecked.                            |          | ports' share.                            | ``clean-signoff-3.0b``).           |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| G5   | Hold at SS was missing from the targets, | minor    | The targets give hold at SS and FF, and  | Sign-off's slack check at both     |
|      | although SLVT data cells and LVT clock   |          | hold is repaired with both corners       | corners in every mode of both 1.2  |
|      | buffers scale differently between the    |          | loaded.                                  | GHz configurations (run            |
|      | corners.                                 |          |                                          | ``clean-signoff-3.0b``).           |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| H1   | The tile's power goal had no founded way | serious  | Release 2.1 keeps release 1.1's tile and | The levels check of jlte_top_lp on |
|      | to be met: at 833 ps the same RTL in the |          | its views (specification, section 16.1). | the jlte_tile_stop run, and the    |
|      | same outline took 0.4% more cell area    |          |                                          | tile's digests in the clean build  |
|      | and 2.55 pJ a cycle against 2.52 pJ, its |          |                                          | (run ``clean-signoff-2.1b``).      |
|      | leakage is about 4% of its power, and    |          |                                          |                                    |
|      | larger clock leaves fail the hot-spot    |          |                                          |                                    |
|      | floor.                                   |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| H2   | A goal on the top's whole power did not  | serious  | Goals on the own power (``power_mw``     | The goals of jlte_top_lp, and the  |
|      | measure the top's own recovery, which    |          | less ``macro_power_mw``), at most 7.11   | power groups of both releases in   |
|      | the macros' 53.29 mW of 58.49 mW would   |          | mW, and on the whole power, at most      | runs ``signoff-window`` and        |
|      | hide.                                    |          | 63.94 mW, both over the virus window and | ``release-2.1-cells``.             |
|      |                                          |          | compared between whole sign-off runs     |                                    |
|      |                                          |          | (section 16.2).                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| H3   | The slack floors were both the sizing    | serious  | The recovery stops at 45 ps of setup, 30 | Sign-off's slack check at SS and   |
|      | stop and the sign-off bar, and the 5 ps  |          | ps above the floor, the largest          | FF in every mode of jlte_top_lp,   |
|      | difference at the fabric inputs was      |          | difference seen between the flow and a   | and flat timing with the fabric    |
|      | untraced.                                |          | sign-off reading, hold is repaired again | inputs' hold listed (runs          |
|      |                                          |          | after it, and the difference is traced   | ``timing-correlation`` and         |
|      |                                          |          | to the budgets' reference register and   | ``release-2.1-cells``).            |
|      |                                          |          | the router's extraction, which an 8 ps   |                                    |
|      |                                          |          | repeat covers (sections 16.2 and 16.4).  |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| H4   | The flow corrections would have changed  | serious  | Every correction, the sizing and the     | Releases 1.0 to 3.0 equal their    |
|      | the layouts of releases 1.0 to 3.0.      |          | margins are values of release 2.1 in     | digests after every change of      |
|      |                                          |          | ``constraints/releases/2.1.toml``, and   | release 2.1's values and scripts   |
|      |                                          |          | the default values of the earlier        | (runs ``release-2.1-cells`` and    |
|      |                                          |          | releases turn them off (section 16.1).   | ``clean-signoff-2.1b``).           |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| H5   | Running every configuration side by side | minor    | make signoff runs the tiles'             | The order and verdicts of the      |
|      | would fail the tops' levels checks,      |          | configurations first, one at a time, and | clean build (run                   |
|      | which read their tiles' reports.         |          | then the tops' two at a time.            | ``clean-signoff-2.1b``).           |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
