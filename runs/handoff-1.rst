Hand-off package of release 1.0 (handoff-1)
===========================================

``make handoff`` and ``make handoff-bad-inputs``, run by ``make signoff`` in
the build of closure-2 (clean checkout of commit 2757405), after SIGNOFF
PASS. The manifest marks every file's commit as ``2757405...-dirty``,
because ``--record`` had written ``runs/signoff.csv`` in that checkout; no
other file differed.

================================ ===============================================
File                             What was checked
================================ ===============================================
GDS                              top cell ``anglesite_chest``, bounding box equal
                                 to the DEF's die, the three SRAM masters
                                 present as abstracts
Timing netlist                   98,190 logic instances, no fill or tap cell
LVS netlist                      every DEF component, fill and tap cells
                                 included, VDD and VSS as ports
LEF abstract                     225.72 x 173.61 um, 361 signal pins equal to
                                 the DEF's in layer and rectangle, obstructions
                                 on M1 to M9, VDD and VSS as pins on M9
Liberty, slow, typical, fast     361 pins with the DEF's directions, each view
                                 written in a session with one corner loaded
Pin order                        every pin on its edge (samples west, weights
                                 east, register port and scan south),
                                 ``clk_core`` 3.18 um and ``rst_core_n`` 6.16
                                 um from the south-west corner; the table in
                                 ``doc/pin_order.inc`` equal to the layout's
Update cycles                    16,046 at six lanes, from the bench run
                                 ``test=workload`` of the sign-off run
================================ ===============================================

``check_views.rpt`` gave 56 passes and no failure. The port budgets, from
the models' setup, hold and clock-to-output figures counted from the mean
clock arrival (margins in ps, slow and fast):

======================= ============ ============ ============ ============
Ports                   Setup, SS    Hold, SS     Setup, FF    Hold, FF
======================= ============ ============ ============ ============
samples in              181.4        28.7         298.7        6.9
``wgt_ready`` in        155.7        66.1         310.5        20.4
weights out             236.9        95.7         363.3        38.4
register requests in    1,828.0      39.2         1,902.6      12.7
register replies out    1,696.3      140.3        1,849.0      65.8
======================= ============ ============ ============ ============

The top read (``flow/top_read.tcl``) loaded only the kit's technology LEF,
the block's LEF and one corner's Liberty, generated a top that brings every
pin out, and ran once at the slow and once at the fast corner. Every pin lay
on a track of its layer and on the block edge, the router's pin access found
1,613 access points, and every interface met its budget within 2.5 ps of the
figures above. Not run: routing from a top into the pins, the shift mode at
the top (the scan ports have no budget of the specification), and the
typical corner, whose views were written and compared but not judged.

Each check was seen to fail on an edited input (``make
handoff-bad-inputs``):

=================================== ====================================== ======
Edited input                        Failing item                           Caught
=================================== ====================================== ======
lef pin missing                     ports LEF and DEF                      yes
lef direction                       ports LEF and DEF                      yes
lef pin moved                       pin shapes LEF and DEF                 yes
lef size                            block size                             yes
lef pin on M8                       signal pin layers                      yes
lef obstruction without M3          abstract layers                        yes
lef supply use                      supply VSS                             yes
netlist port missing                ports LEF and netlist                  yes
netlist fill cell                   timing netlist cells                   yes
lvs netlist without VDD             supply VDD                             yes
liberty direction                   ports LEF and Liberty slow             yes
liberty unbalanced                  read                                   yes
liberty input setup                 budget samples slow setup              yes
liberty input hold                  budget samples fast hold               yes
liberty clock-to-output             budget weights slow clock-to-output    yes
liberty output hold                 budget weights fast output hold        yes
liberty arc missing                 budget samples slow arcs               yes
clock arrival late                  budget samples slow setup              yes
def sample pin on the east edge     pin edge smp_*; pin shapes LEF and DEF yes
def clock pin far from the corner   clk_core at the south-west corner      yes
pin order document edited           pin order document                     yes
gds top cell                        GDS top cell                           yes
gds extent                          GDS extent                             yes
gds without macros                  GDS macros                             yes
def pin inside the die              lies on no die edge                    yes
report without the update cycles    lacks bench_update_cycles              yes
report with the workload run failed no passing run/test=workload           yes
manifest record missing             is missing                             yes
top: pin off its track              pins on tracks                         yes
top: pin inside the edge            pins on the block edge                 yes
top: input setup over budget        samples setup                          yes
=================================== ====================================== ======

Each case exited with 1 and named the failure in its check's report
(``bad_inputs.tsv`` of the run).

Reading the package afterwards showed a fault of the bad-input runner: it
linked every file of the package into each case's folder, the top read's
report included, so the case with an input over budget wrote its failing
report through the link into the package, and the manifest took that file's
checksum. The runner now links only the views, never a report or the
manifest (``tests/handoff/run_bad_inputs.py``, after 2757405). The report was
made again by ``make handoff`` in the same build, which reran only the top
read at the slow corner and the manifest, and passed. The fixed runner then
caught all 31 cases again on that package, and the package's reports and
manifest kept their checksums.
