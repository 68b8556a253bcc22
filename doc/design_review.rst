=============
Design review
=============

Before design work, concrete cases worked through the architecture against
the requirements showed the faults listed below. The table gives each
failing case, its severity, the fix that the specification now contains and
the test or run that covers it. Cases R1 to R12 come from the first review
and S1 to S3 from a second review of the corrected architecture. Section numbers refer to the Jonkoping-LTE specification
unless the interface specification is named. No cover has been run yet.

+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| case | failing case                             | severity | fix or reason for none                   | covering test or run               |
+======+==========================================+==========+==========================================+====================================+
| R1   | Bins 2k and 2k+1 share one word of a     | serious  | The accumulator holds the even bin's sum | ``+test=histogram`` and            |
|      | single-port SRAM without a write mask.   |          | for one cycle and updates each word with | ``+test=classify`` with a          |
|      | Drained in consecutive cycles, the odd   |          | one read and one write per pair (section | different count in every bin,      |
|      | bin reads the word before the even bin's |          | 7.3).                                    | back-to-back drains and an AXI     |
|      | write and then overwrites it, so every   |          |                                          | read of all 32 bins, and the       |
|      | drain loses 16 of 32 bins.               |          |                                          | Murphi pipeline model with the     |
|      |                                          |          |                                          | single-port SRAM. Not run yet.     |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R2   | The iteration ended on its eighth load.  | serious  | An iteration ends when every thread has  | ``+test=ordering`` with its tag    |
|      | A trailing store skewed by 30 cycles had |          | retired its last operation, the tag      | assertion, and the Murphi port     |
|      | not issued, or a store response delayed  |          | table is empty and the counter is        | model over two iterations. Not run |
|      | by 40 cycles was still outstanding when  |          | written, and the final drain waits until | yet.                               |
|      | the restart issued its tag again. The    |          | every tile is idle (section 6.2). With   |                                    |
|      | old response was credited to the new     |          | zero skew an iteration still takes 25    |                                    |
|      | request and could release a fence early, |          | cycles.                                  |                                    |
|      | and the final drain charged in-flight    |          |                                          |                                    |
|      | counts to the next test.                 |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R3   | A single-register spine stage with ready | serious  | Every request stage is a two-entry skid  | ``+test=throughput``               |
|      | from its own state passes one request    |          | buffer with ready from a flip-flop, and  | (``iteration_cycles`` at most 25), |
|      | every second cycle, which makes an       |          | the response stages are single registers | ``+test=ordering`` with random     |
|      | iteration 36 cycles long. With ready     |          | with ready held at 1 outside reset       | stretches of ``fab_req_ready``     |
|      | passed through, the ``fab_`` ready input |          | (section 7.2). The top estimate rises    | low, and top timing at SS from the |
|      | reaches the tile pin near 700 ps against |          | accordingly.                             | ``fab_`` ready inputs. Not run     |
|      | its 330 ps budget.                       |          |                                          | yet.                               |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R4   | ``rst_n`` alone while the fabric holds a | serious  | The tag carries a 2-bit run generation   | ``+test=reset_core``, and the      |
|      | response for tag 0. The spine took       |          | from the AXI domain, which ``rst_n``     | Murphi port model with a reset     |
|      | responses for a tile still in reset, and |          | does not clear. A tile drops and counts  | message. Not run yet.              |
|      | after the restart thread 0 took the      |          | every response whose tag is not          |                                    |
|      | stale response as the value of its new   |          | outstanding or whose generation is old.  |                                    |
|      | tag 0, which can classify as forbidden.  |          | The attach stage and channel leave reset |                                    |
|      |                                          |          | with their tile (section 4).             |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R5   | A TAP user register bit that powers up   | serious  | ``trst_n`` clears the register           | ``+test=mbist`` on the final       |
|      | as a set MBIST request stays set while   |          | asynchronously, its flip-flops stay out  | netlist from all ones with ``tck`` |
|      | ``trst_n`` is low with ``tck`` stopped.  |          | of scan, and a ``clk``-synchronized copy | stopped and ``trst_n`` low,        |
|      | MBIST then starts by itself after        |          | of ``trst_n`` holds MBIST off (section   | followed by MBIST through the TAP  |
|      | ``rst_n`` and overwrites the histogram.  |          | 4).                                      | user register. Not run yet.        |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R6   | Nothing cleared the histogram. The first | serious  | The first drain of a run writes its      | ``+test=histogram`` on the netlist |
|      | drain after power-up, or of a reused     |          | sums, CLEAR writes a row to 0, and the   | from a random start, running one   |
|      | test number, added onto old contents,    |          | contents after power-up, each reset and  | test number twice. Not run yet.    |
|      | and feedback chose its bin from them.    |          | MBIST are specified (interface           |                                    |
|      |                                          |          | specification, section 11.3).            |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R7   | A 134-bit CAM entry written in 32-bit    | minor    | One clock gate per 32-bit field (section | ``+test=classify`` with entry      |
|      | words behind one clock gate needs hold   |          | 6.1).                                    | words written in random order, and |
|      | multiplexers on 102 bits.                |          |                                          | the CAM cell count of the first    |
|      |                                          |          |                                          | synthesis. Not run yet.            |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R8   | The MBIST result crosses from ``clk`` to | minor    | The fail bits are final one cycle before | The clock-domain crossing check    |
|      | ``tck``, and a capture could take done   |          | done, and only the synchronized done     | with the held word listed as       |
|      | with fail bits still changing.           |          | lets the register capture them (section  | qualified, and                     |
|      |                                          |          | 7.4).                                    | ``+test=mbist_fail``. Not run yet. |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R9   | With the divider bypassed by             | minor    | Capture is applied at the shift clock,   | Sign-off timing of ``shift`` at SS |
|      | ``test_mode``, no mode timed the scan    |          | and ``shift`` leaves ``scan_en`` free so | and FF on both levels. Not run     |
|      | capture paths.                           |          | that shift and capture paths are timed   | yet.                               |
|      |                                          |          | at 10 ns (section 5).                    |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R10  | The IR split gave budget where the drop  | minor    | 0.5% to the tile and 1.9% to the top     | Power and IR runs at both levels   |
|      | is not, and the SRAM cluster is the      |          | from the bumps, at SS. A VDD and a VSS   | with the bumps as sources, with    |
|      | densest load.                            |          | bump stand over the SRAM cluster, M5 to  | the SRAM cluster's drop before and |
|      |                                          |          | M7 straps cross the macros, and the      | after (not run yet).               |
|      |                                          |          | tile's analysis is fed at the M7         |                                    |
|      |                                          |          | crossings (section 9).                   |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R11  | The tile's cell estimate and its outline | minor    | The first synthesis sets                 | First synthesis cell count, and    |
|      | described different tiles. At 24 entries |          | ``ALLOWED_ENTRIES``, the outline and die | the tile floorplan check of 58%    |
|      | the unit estimate gives 18,400 to 20,600 |          | follow from it, and the estimate is      | and 2.2:1. Not run yet.            |
|      | cells, not 24,000.                       |          | corrected where the range cannot reach   |                                    |
|      |                                          |          | 24,000 (section 11.1).                   |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| R12  | Each spine end carries 816 ``fab_``      | minor    | Spine ends at least 60 um tall, and the  | Top pin placement and global       |
|      | pins, and about 1,000 where the AXI and  |          | AXI, TAP, clock, reset and scan ports    | route, with overflow and pin pitch |
|      | TAP ports enter, which a 52 um end       |          | through the centre channels (section     | checked at both ends. Not run yet. |
|      | cannot hold at two tracks a pin on M4    |          | 8.2).                                    |                                    |
|      | and M6.                                  |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| S1   | Store buffering, with thread 0 writing x | serious  | Stores carry a pass number made of the   | ``+test=stale``. Not run yet.      |
|      | then reading y and thread 1 writing y    |          | run number and the wrap count, and a     |                                    |
|      | then reading x. The forbidden result     |          | load carrying another pass number reads  |                                    |
|      | (0,0) needs x and y at 0. After an       |          | as the initial value 0. Software gives   |                                    |
|      | address wrap or a rerun at the same      |          | each run a new run number on a memory    |                                    |
|      | base, both hold 1 from an earlier        |          | window. The fix adds no requests or      |                                    |
|      | iteration, both loads return 1 and the   |          | cycles (interface specification, section |                                    |
|      | tile counts the allowed (1,1), missing   |          | 6.2).                                    |                                    |
|      | the violation.                           |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| S2   | The asynchronous assertion of ``rst_n``  | serious  | Both edges of ``rst_n`` and ``arst_n``   | ``+test=reset_all`` with every     |
|      | reaches synchronous-reset flip-flops at  |          | are synchronized in ``clk`` without an   | reset at its minimum length at     |
|      | any point of the cycle, untimed. Falling |          | asynchronous clear, ``aclk`` keeps       | every cycle of an AXI-to-core      |
|      | 100 ps before an edge during a histogram |          | running during either reset alone, and   | transfer from a random start, and  |
|      | write, it clears some address bits while |          | the minimum lengths include the          | the four-state reset simulation.   |
|      | the write enable stays 1, so a count     |          | synchronizer delay (section 4).          | Not run yet.                       |
|      | lands in another test's row, and         |          |                                          |                                    |
|      | metastable flip-flops feed the running   |          |                                          |                                    |
|      | ``aclk`` domain. ``arst_n`` alone does   |          |                                          |                                    |
|      | the same to configuration writes.        |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+
| S3   | ``rst_n`` and ``arst_n`` together clear  | serious  | The fabric answers within 1,024 cycles,  | ``+test=reset_core``, with START   |
|      | the tag table and the generation while   |          | the top issues no START for 1,024 cycles | held for the quiet time and the    |
|      | the fabric still holds a load. The next  |          | after any core reset, START requires     | first tuples checked. Not run yet. |
|      | run uses generation 1 again, the old     |          | every tile idle with an empty tag table, |                                    |
|      | response matches operation 0 and shifts  |          | and the generation stays as a second     |                                    |
|      | every later tuple. After ``rst_n`` alone |          | guard (section 4).                       |                                    |
|      | the 2-bit generation repeats at the      |          |                                          |                                    |
|      | fourth start.                            |          |                                          |                                    |
+------+------------------------------------------+----------+------------------------------------------+------------------------------------+

