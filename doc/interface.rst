Interface
=========

``anglesite_chest`` has three functional interfaces and a scan port. Every
input and output has a register next to its pin.

Ports
-----

=================== ===== ====== ============ ==============================
Port                Dir   Width  Clock        Function
=================== ===== ====== ============ ==============================
``clk_core``        in    1                   core clock, south-west corner
``rst_core_n``      in    1      async        core reset, active low
``smp_valid``       in    1      clk_core     sample qualifier
``smp_preamble``    in    1      clk_core     preamble marker
``smp_data``        in    96     clk_core     stream s in bits 24s+23:24s
``wgt_valid``       out   1      clk_core     weight beat valid
``wgt_ready``       in    1      clk_core     weight beat accepted
``wgt_data``        out   144    clk_core     four complex weights
``wgt_last``        out   1      clk_core     32nd beat of an update
``clk_reg``         in    1                   register port clock
``rst_reg_n``       in    1      async        register port reset, active low
``reg_req``         in    1      clk_reg      access request, held
``reg_write``       in    1      clk_reg      1 for a write
``reg_addr``        in    12     clk_reg      register address
``reg_wdata``       in    32     clk_reg      write data
``reg_ack``         out   1      clk_reg      one-cycle acknowledge
``reg_rdata``       out   32     clk_reg      read data, valid with ack
``scan_en``         in    1                   scan shift enable
``scan_in``         in    16                  chain inputs
``scan_out``        out   16                  chain outputs
=================== ===== ====== ============ ==============================

In ``func`` mode ``scan_en`` is low. ``scan_out`` is driven low in the RTL and
connected to the chains after placement.

Samples
-------

A sample is taken in every ``clk_core`` cycle with ``smp_valid`` high. Stream
s occupies ``smp_data[24s+23:24s]``, with I in the low 12 bits and Q in the
high 12 bits, both signed. The rules for preamble runs, dropped, short and long
preambles are in the specification (section Capture). There is no
back-pressure. While the core is in reset, samples are ignored.

Weights
-------

A beat is transferred in a cycle with ``wgt_valid`` and ``wgt_ready`` both
high. ``wgt_ready`` is the load enable of the output registers, so it is the
one input that reaches logic before a register. ``wgt_data``, ``wgt_last`` and ``wgt_valid`` hold until the beat is
transferred. An update sends 32 beats:

====== =========== ==========================================
Beat   Transmitter Elements
====== =========== ==========================================
8t+g   t           i = 4g to 4g+3 (stream i div 8, lag i mod 8)
====== =========== ==========================================

Element 4g+k of the beat is in ``wgt_data[36k+35:36k]``, I in the low 18
bits and Q in the high 18 bits. ``wgt_last`` is high on beat 31. ``wgt_ready``
may fall and rise in any cycle. Beats of one update are never interleaved with
another's, and updates leave in the order of their preambles.

While the core is in reset ``wgt_valid`` is low. A reset of the core drops
every update that has not sent its last beat.

Register port
-------------

The port is a four-phase request and acknowledge on ``clk_reg``. The host
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and keeps them until ``reg_ack`` is high for one cycle. ``reg_rdata`` is valid
in that cycle. The host may raise the next request in the cycle after
``reg_ack``. ``reg_req`` may also stay high into the next access, whose
``reg_write``, ``reg_addr`` and ``reg_wdata`` are then set in the cycle after
``reg_ack``. The request crosses into ``clk_core``, where the register file
lives, and the acknowledge crosses back. A write takes effect before its
acknowledge is given.

Reset behaviour:

* ``rst_reg_n`` must stay low for at least 4 ``clk_reg`` cycles (16 ns). From
  4 ``clk_reg`` cycles after it falls until at least 4 ``clk_reg`` cycles
  after it rises, ``reg_ack`` is low and requests are ignored. An access
  caught by this reset is abandoned: if the core had not yet performed it, it
  never does. A request that the host keeps high through the reset is served
  after it as a new access.
* From 4 ``clk_reg`` cycles after ``rst_core_n`` falls until at least the end
  of the core's internal reset, which the specification gives (section
  Clocks, resets and modes), ``reg_ack`` is low and a request waits. An
  access acknowledged before that window was performed before the core's
  internal reset began, so the reset clears what it wrote. An access that is
  not acknowledged by then is performed after the reset, on the reset
  register values, and acknowledged then.

Registers
---------

Addresses are word addresses. An unmapped address reads 0 and ignores writes,
and is acknowledged like any other. Bits that the table does not list read 0
and ignore writes.

======== ============== ===== ==============================================
Address  Name           Type  Contents
======== ============== ===== ==============================================
0x000    ID             RO    31:16 0xC4E5, 15:8 version (2 from release
                              1.1, 1 before), 3:0 LANES
0x001    STATUS         RW1C  0 dropped, 1 short, 2 long, 3 health (from
                              release 1.1) (sticky);
                              RO: 8 engine busy, 9 set 0 busy, 10 set 1 busy,
                              11 weights pending on the port
0x004+t  SEED t         RW    22:0 pilot seed of transmitter t (t = 0..3)
0x008    DIAG_LOAD      RW    15:0 diagonal load, 16 fraction bits
0x009    DELAY          RW    2:0 decision delay D
0x010+8p SHADOW_SEED    RO    22:0 seeds copied when set p was claimed
         (+t)
0x014+8p SHADOW_LOAD    RO    15:0 load copied when set p was claimed
0x015+8p SHADOW_DELAY   RO    2:0 delay copied when set p was claimed
0x020    UPDATES        RO    31:0 updates whose last beat was accepted,
                              wrapping from 0xFFFFFFFF to 0
0x021    SCALE          RO    5:0 e_A, 13:8 e_b of the update on the port
                              (or the last one sent)
0x022    TAP_SEQ        RO    15:0 incremented before the first and after
                              the last tap write of every update, wrapping
                              from 0xFFFF to 0; 18:16 the
                              decision delay of the taps in the bank or,
                              while the count is odd, the delay of the taps
                              being written
0x023    UPDATE_CYCLES  RO    31:0 cycles of the last completed update
0x024    HEALTH         RO    5:0 clipped pivots (0 to 32), 15:8 clipped
                              weight elements (0 to 128) of the update on
                              the port (or the last one sent); from release
                              1.1, unmapped before
0x026    RESETS         RO    15:0 core resets since the register port's
                              reset, wrapping; from release 2.3, unmapped
                              before
0x027    SINCE_RESET    RO    15:0 SINCE_RESET reads since the last reset
                              of either domain, up to 0xFFFF; from release
                              2.4, unmapped before
0x100+2x TAP_I          RO    I of tap x = 32t + 8s + l, sign-extended
0x101+2x TAP_Q          RO    Q of tap x, sign-extended
======== ============== ===== ==============================================

Reset values: the seeds are 0x000001, 0x000002, 0x000003 and 0x000004, the
load is 0x0100, the delay is 2, and the rest are 0, except TAP_I and TAP_Q.
These read the taps bank, which no reset clears, so after a core reset they
return the old taps and after power-up the bank's power-up contents.
RESETS counts from 0 when the register port's reset ends, and SINCE_RESET
from 0 when the reset of either domain ends.

STATUS bit 8 (engine busy) is high from the cycle in which the engine takes
an update until the cycle in which its last weight is in the substitution
bank and handed to the weight output. An update that waits for its half of
the bank, because the weights of the update two before it are still on the
port, keeps the bit high. Bit 11 (weights pending) is high while any solved
update has a beat that the port has not yet accepted. It rises in the cycle
after bit 8 hands the update over, so one of the two bits is high in every
cycle from the engine's take to the acceptance of the last beat.

RESETS and SINCE_RESET are kept in the register front end, which a core
reset does not clear. Both change in the cycle in which the front end starts
to hold ``reg_ack`` low for a core reset, before any core flop is cleared:
RESETS counts the reset and SINCE_RESET returns to 0. A read of either that is
acknowledged after the reset has cleared TAP_SEQ, UPDATES, HEALTH or SCALE
therefore returns the new value. Resets that follow each other within one
such hold count once, so RESETS changes across every core reset without
always equalling their number. A reset of the register port clears both, and
a core reset that begins during it is not counted.

SINCE_RESET counts its own reads. A read returns the count of the SINCE_RESET
reads acknowledged before it since the last reset of either domain, so the
first read after a reset returns 0. The count stops at 0xFFFF. Writes are
ignored and not counted. Two SINCE_RESET reads with k others between them
show whether a reset of either domain came between them: without one, the
second returns the first plus k + 1, or 0xFFFF where that sum is larger,
and with one it returns at most k. The checks below read it once before and
once after their data, with k = 0, so the second value must be the first
plus 1, or 0xFFFF where the first is 0xFFFF. Every read of SINCE_RESET
counts, so the checks hold where one agent reads it. Reads by another agent
that the checking one does not count in k can make a check reject the data
of one update, or accept mixed data after a reset.

Release 2.4 keeps version 2 in ID. Releases 1.1 to 2.3 read 0 at 0x027, so
software that must know tells release 2.4 by SINCE_RESET moving from one
read to the next. RESETS reads as in release 2.3.

HEALTH and STATUS bit 3 (release 1.1)
-------------------------------------

HEALTH counts the pivots whose reciprocal square root was clipped and the
weight elements in which a saturation clipped, for one update, as the
specification defines them (section Solve health). It changes at the same
clock edge as SCALE: the edge that loads beat 0 of the next update into the
weight port registers. Writes to it are ignored.

STATUS bit 3 is set at that edge when the new HEALTH value is not zero, and
stays set until a write of 1 to bit 3 clears it. It tells the software that
at least one update since the last clear clipped, so that it can raise
DIAG_LOAD. HEALTH then gives the counts of the update on the port.

A core reset clears HEALTH and bit 3, and an update that it drops never
reaches HEALTH. A reset of the register port alone leaves both, since the
register file is in the core domain. Release 1.0 reads 0 at 0x024, 1 as the
version and 0 in bit 3.

Where requests meet
-------------------

The outcome wherever two requests can meet on one address or resource:

================================= ===========================================
Meeting                           Outcome
================================= ===========================================
Tap read against the correlator   The register read waits for a cycle in
and the engine on the taps bank   which neither uses the bank. The engine
                                  reads the bank only while preloading the
                                  forward substitution, so the wait is short.
TAP_I then TAP_Q of one tap       Reading TAP_I also latches the same word's
                                  Q. A TAP_Q read of the same tap as the
                                  access just before it returns the latched
                                  value, so the pair always comes from one
                                  update. The TAP_Q read that returns the
                                  latched value also clears it. Any other
                                  access clears the latch, and TAP_Q then
                                  reads the bank.
Full tap read against an update   TAP_SEQ is odd while the correlator is
or a core reset                   writing taps. A core reset clears it to 0
                                  and leaves the bank as it is, so a count
                                  of 0 means that no update has written the
                                  whole bank since the reset. Read
                                  SINCE_RESET and TAP_SEQ before the set,
                                  and TAP_SEQ and SINCE_RESET after it. The
                                  set is from one update when the two
                                  TAP_SEQ values are the same with an even
                                  count other than 0, and the second
                                  SINCE_RESET value is the first plus 1, or
                                  0xFFFF where the first is 0xFFFF. The
                                  count also reads 0 after every 32,768th
                                  update, and the read then waits for the
                                  next one. A set read over 32,768 updates
                                  or more can pass for one.
SEED, DIAG_LOAD or DELAY write    The shadows are copied when a set is
against the shadows               claimed. A write acknowledged before the
                                  first sample of a preamble applies to it,
                                  and one requested after that sample to
                                  the next preamble. A write in flight
                                  across the first sample applies to one of
                                  the two.
STATUS write against a new flag   A flag set in the same cycle as a write of
                                  1 to it stays set. This holds for bit 3
                                  too, set by an update with a nonzero
                                  HEALTH reaching the port.
HEALTH or SCALE read as the next  The read returns the value in the core
update reaches the port           cycle in which the access is performed:
                                  the earlier update's before the edge that
                                  loads beat 0 of the next one, the next
                                  one's from that edge on. HEALTH and SCALE
                                  read one after the other can therefore
                                  belong to two updates. Read SINCE_RESET,
                                  UPDATES, HEALTH, SCALE, STATUS, UPDATES
                                  and SINCE_RESET in this order. The pair is
                                  from one update when UPDATES is not 0 and
                                  reads the same both times, STATUS shows
                                  no update pending (bit 11 low), and
                                  SINCE_RESET moves on as for the tap set.
                                  The tap set can be read between HEALTH
                                  and SCALE, and both checks then take the
                                  same two SINCE_RESET reads.
STATUS bit 3 against a HEALTH     The bit and HEALTH change at the same edge,
read                              so a STATUS read that shows bit 3 newly set
                                  is followed by a HEALTH read of that update
                                  or of a later one.
Core reset against an update      The update never reaches the port, and its
counted but not yet on the port   counts are dropped with it.
Weight reads against the next     The sequencer has the substitution bank
update's substitution             first. The weight output reads only in
                                  cycles it leaves free and raises
                                  ``wgt_valid`` only when all four words of
                                  a beat are in its beat register.
Next-but-one substitution against The substitution of update N+2 waits until
weights still on the port         the last beat of update N is accepted.
================================= ===========================================

Update cycles
-------------

An update is timed from the cycle after its 256th valid preamble sample to the
cycle in which its last beat is accepted. Both cycles count, so the figure is
the cycle in which the last beat is accepted minus the cycle of the 256th
valid sample. With ``wgt_ready`` high and the engine free when the preamble
ends, it takes at most 3,000 + 84,000 / LANES cycles (17,000 at six lanes).
The pilot spacing of the frame must be at least this long, or preambles wait
and are eventually dropped.
