====================================
Angle-of-arrival estimator interface
====================================

The estimator takes detections and configuration on one 128-bit AXI4-Stream
from the range-Doppler detector, on in_clk, and sends one result packet per
detection on a 64-bit AXI4-Stream to the point-cloud tracker, on core_clk.
Configuration is a packet of register writes in the same stream as the
detections, so the stream order decides which detections a write applies to.
There is no other register port.

Ports
=====

===============  =========  =====  ==========  ==================================================
port             direction  width  clock       function
===============  =========  =====  ==========  ==================================================
core_clk         in         1                  core clock, 1.2 GHz
core_rst_n       in         1      core_clk    core reset, active low, synchronous
in_clk           in         1                  ingress clock, 1.0 GHz, asynchronous to core_clk
in_rst_n         in         1      in_clk      ingress reset, active low, synchronous
s_axis_tdata     in         128    in_clk      ingress beat
s_axis_tvalid    in         1      in_clk      ingress beat valid
s_axis_tlast     in         1      in_clk      last beat of an ingress packet
s_axis_tready    out        1      in_clk      ingress beat accepted when high with tvalid
m_axis_tdata     out        64     core_clk    result beat
m_axis_tvalid    out        1      core_clk    result beat valid
m_axis_tlast     out        1      core_clk    last beat of a result packet
m_axis_tready    in         1      core_clk    result beat taken when high with tvalid
scan_en          in         1                  scan shift enable, 0 in functional use
scan_in          in         16                 scan chain inputs
scan_out         out        16                 scan chain outputs
===============  =========  =====  ==========  ==================================================

In functional use in_clk must run at least at a quarter of core_clk's frequency,
because a slot's busy bit can last only 8 core_clk cycles and the ingress must
see it through its synchronizer.

Both resets are synchronized inside and must stay low for at least 16 cycles of
their own clock, with that clock running. All beats of both streams are full, so
there is no tkeep, and there is no tuser or tid. No output depends
combinationally on an input: s_axis_tready, m_axis_tdata, m_axis_tvalid and
m_axis_tlast come from flip-flops, and both tready inputs enter skid buffers.
The usual AXI4-Stream rules apply on both ports. Once tvalid is high, tdata and
tlast hold until the beat is taken, and tvalid stays high until then.

Ingress packets
===============

A packet starts with a header beat and ends with the beat that has tlast high.
Bits [127:120] of the header give the packet type.

=========  =================================================================
type       packet
=========  =================================================================
8'hD1      detection
8'hC5      configuration
any other  dropped up to and including its tlast beat, with no result
=========  =================================================================

Detection packet
----------------

A detection is a header beat followed by exactly 48 body beats, with tlast on the
last body beat (49 beats in all).

==========  ==============  ========================================================
bits        field           meaning
==========  ==============  ========================================================
[127:120]   type            8'hD1
[119:108]   range bin       12 bits, returned as received
[107:96]    Doppler bin     12 bits, returned as received
[95:26]     reserved        ignored
[25:24]     bin count       number of coarse bins, 1 to 3 (0 is malformed)
[23:16]     bin 2           signed coarse bin of a 256-point FFT, ``sin θ = bin/128``
[15:8]      bin 1           as bin 2
[7:0]       bin 0           as bin 2
==========  ==============  ========================================================

Bins whose index is not below the bin count are ignored (bin 2 of a two-bin
detection, for example). A bin with ``|bin/128|`` above sin 60° starts at the
edge of the ±60° grid.

Body beat b (1 to 48) carries channels ``n = 4(b − 1) + j`` for j = 0 to 3. Each
channel sample is 32 bits, ``{Q[15:0], I[15:0]}`` with I in the low half, two's
complement. The fit models channel n as the element at n − 95.5 half
wavelengths from the array centre, with the phase ``π (n − 95.5) sin θ`` times
the calibrated gain, so the channels must arrive in that order and sense.

=========  =============
bits       channel
=========  =============
[31:0]     4(b − 1)
[63:32]    4(b − 1) + 1
[95:64]    4(b − 1) + 2
[127:96]   4(b − 1) + 3
=========  =============

A detection packet is malformed when its bin count is 0, when tlast comes before
body beat 48 (truncated, which includes tlast on the header), or when tlast is
not on body beat 48 (too long). In the last case the beats after body beat 48 are
dropped up to and including the next tlast, and the result can leave before those
beats arrive. A malformed detection is not
fitted, but it still gives one result packet, flagged malformed, in its place in
the order.

Configuration packet
--------------------

A configuration packet is a header beat (type 8'hC5, other bits ignored)
followed by any number of write beats. tlast on the header makes an empty
configuration, which has no effect. Each write beat is one register write.

==========  ========  ==================
bits        field     meaning
==========  ========  ==================
[127:112]   address   16-bit word address
[111:64]    reserved  ignored
[63:0]      data      register data
==========  ========  ==================

Writes are applied in stream order, so of two writes to one address the later
one stays.

Registers
=========

Registers are written only, by configuration packets. There is no read path.

===============  ==============  =======================================================  ==============
address          name            data                                                     reset value
===============  ==============  =======================================================  ==============
0x0000–0x17FF    CAL_TABLE       calibration entry of channel ``address div 32`` on       none
                                 interval ``address mod 32``
0x2000           STEP_TOL        [15:0] step tolerance in u LSBs (2^-11 grid unit)        16
0x2001           ITER_CAP        [2:0] iteration cap per order                            4
0x2002           ORDER_RATIO     [20:0] order-test ratio ρ, 21-bit float                  0.5 (21'h07E000)
0x2003–0x20FF    reserved        kept for later steppings, writes accepted and ignored
all others       reserved        writes accepted and ignored
===============  ==============  =======================================================  ==============

Data bits above a register's field are ignored.

CAL_TABLE
   Entry ``channel · 32 + interval`` (channel 0 to 191, interval 0 to 31) holds
   the complex gains g0 at the grid angle ``−60° + 3.75° · interval`` and g1 at
   the next grid angle, each as 16-bit I and Q in Q1.14:
   ``{g1.Q, g1.I, g0.Q, g0.I}`` with g0.I in [15:0]. The magnitude of a gain
   should stay below 2. Larger gains are accepted, but their elements and
   derivatives saturate. The table has no reset value and must be written in
   full before the first detection. It keeps its contents through a reset of
   either clock domain.

STEP_TOL
   An order converges when every angle step, rounded to u LSBs, is below this
   value. With 0 no order converges early, and each runs to ITER_CAP.

ITER_CAP
   The largest number of angle updates per order. 0 is taken as 1, and 5 to 7 as
   4.

ORDER_RATIO
   A valid order K is kept over the order kept so far when ``R_K < ρ · R_kept``,
   both in the 21-bit float (sign [20], exponent [19:12] with bias 127, fraction
   [11:0]).

Address 0x2003 is planned for the excluded-channel register of the next
stepping. Until then a write to it has no effect.

Result packet
=============

Every detection packet gives one result packet of five 64-bit beats, beats 0 to
4, with tlast on beat 4.

Beat 0
------

=========  ===================  ==================================================
bits       field                meaning
=========  ===================  ==================================================
[63:56]    type                 8'hA0
[55:44]    range bin            as received
[43:32]    Doppler bin          as received
[31:30]    kept order           1 to 3, or 0 when no order was kept
[29]       malformed            1 for a malformed detection packet
[28:26]    flagged orders       bit 0 for order 1, bit 1 for order 2, bit 2 for
                                order 3, set when that order was ended by a small
                                pivot or a curvature that is not positive
[25:24]    bin count            as received
[23:21]    zero
[20:18]    iterations, order 3  angle updates applied, 0 to 4
[17:15]    iterations, order 2  as above
[14:12]    iterations, order 1  as above
[11:0]     zero
=========  ===================  ==================================================

Beat 1
------

=========  =====  ================================================
bits       field  meaning
=========  =====  ================================================
[63]       zero
[62:42]    R3     residual ``||x − A s||²`` of order 3, 21-bit float
[41:21]    R2     residual of order 2
[20:0]     R1     residual of order 1
=========  =====  ================================================

A residual is 0 for an order that was not run or was flagged. Residuals are in
the squared units of the input samples.

Beats 2 to 4
------------

Beat 2 + t carries target t (0 to 2) of the kept order.

=========  ===============  ===============================================================
bits       field            meaning
=========  ===============  ===============================================================
[63:58]    zero
[57:37]    amplitude imag   21-bit float
[36:16]    amplitude real   21-bit float
[15:0]     u                angle in grid units, unsigned 5.11,
                            ``θ = u · 3.75° / 2048 − 60°``
=========  ===============  ===============================================================

A beat is all zero when t is not below the kept order. Target t of an order
started from coarse bin t. The amplitude is the complex factor of the calibrated
steering vector in the model ``x = A s``, in units of the input samples.

A malformed result has the type, range bin, Doppler bin, bin count and malformed
bit set in beat 0, and everything else zero.

Ordering and flow control
=========================

Results leave in the order of the detection packets, malformed ones included. A
detection that finishes early (one bin against three, for instance) holds its
result until the result of the detection before it has left. The range and
Doppler bins in beat 0 identify each result as well.

Two detections are fitted at a time. Detections of the same kind therefore
finish close together, and on a steady stream their results leave in pairs about
128 core cycles apart, with the next pair about two detection times later.

A configuration write applies to every detection after it in the stream and to
none before it. The block applies a write only when no detection is in flight,
which includes a finished result that has not yet been passed to the output
stage. Detections behind the write wait until it has been applied. A calibration
write therefore cannot meet a table read, and each detection is fitted with one
set of register values from start to end. Under steady traffic the configuration
still takes effect, because nothing behind it starts in the meantime. Each write
costs the core one cycle once the block has drained, so a full calibration table
of 6,144 writes is expected to pass at about one beat per in_clk cycle.

The detector must accept s_axis_tready low on any beat. No beat is lost or
reordered by a stall. The block holds s_axis_tready low in these cases:

* during and after a reset of either domain, as given under Resets below
* when a detection header finds both snapshot slots busy
* when the stream FIFO to the core (eight entries) is full

The port register and its skid register hold up to two beats, so in the last two
cases s_axis_tready falls once those two beats are taken.

A result beat stays valid and unchanged while m_axis_tready is low, for as long
as the tracker stalls. Only a core reset withdraws it. A long stall backs up into
the block. Finished detections wait in their contexts, no new detection starts,
the slots stay busy and the ingress stalls in turn.

Snapshot slots
--------------

Each lane's snapshot store holds two slots. The ingress claims the lowest free
slot at a detection header and writes the body into it. The slot stays busy from
that claim until the detection's result has been passed to the output stage and
that release has crossed back to in_clk. Malformed detections hold their slot in
the same way. A slot is therefore not written while the core reads it, and a
header that follows the previous packet's last beat without an idle cycle takes
the other slot or waits.

Resets
------

A reset of one clock domain alone affects the ports as follows.

=====================  ============================================  ============================================
                       in_rst_n low                                  core_rst_n low
=====================  ============================================  ============================================
dropped                the ingress packet being received, and all    all detections in flight or waiting, the
                       detections and writes not yet taken by the    result being sent, the ingress packet being
                       core                                          received (up to its tlast) and all writes
                                                                     not yet applied
continues              detections already taken by the core, which   ingress state, and the calibration table
                       finish and are reported, the result port,     contents
                       the registers and the calibration table
s_axis_tready          low from the third in_clk edge after the      low from at most five in_clk cycles after
                       edge that samples in_rst_n low, and until     core_rst_n falls until shortly after it
                       the slot status has crossed from the core     rises (a packet with a beat taken before
                       after the reset                               core_rst_n falls, or whose header is taken
                                                                     after that fall but before s_axis_tready
                                                                     falls, is dropped)
m_axis_tvalid          unchanged, a stalled beat stays valid         low from the third core_clk edge after the
                                                                     edge that samples core_rst_n low until a new
                                                                     result is ready
registers              kept                                          STEP_TOL, ITER_CAP and ORDER_RATIO return to
                                                                     their reset values
first ingress beat     must be a header, because the detector is     the rest of a packet cut off by the reset is
after the reset        reset with in_rst_n                           accepted and dropped, then the next header
                                                                     starts a packet
first result beat      the next beat of the packet in progress, or   beat 0 of a result for a detection sent
after the reset        beat 0 of the next result                     after the reset
=====================  ============================================  ============================================

Each reset passes a two-stage synchronizer and a register before it reaches the
logic, which sets the delays above. The detector shares in_rst_n and, as
AXI4-Stream requires of a source in reset, holds s_axis_tvalid low while
in_rst_n is low. The tracker shares core_rst_n, so a result packet cut off by a
core reset is dropped on both sides. Configuration that was in the stream around
a reset of either domain may have been partly applied, and must be sent again.

Requests on one resource
========================

================================  =====================================  ======================================================
resource                          requests that can meet                 outcome
================================  =====================================  ======================================================
snapshot slot                     ingress write, core read               not on the same slot, by slot ownership  
snapshot slot choice              a header while both slots are free     slot 0 is taken
snapshot slot choice              a header right after the previous      the other slot is taken, or the header waits until a
                                  packet's last beat                     release has crossed back
calibration table                 register write, lane table read        not at once, writes wait until   no detection is in
                                                                         flight
STEP_TOL, ITER_CAP, ORDER_RATIO   write, detection using the value       the write takes effect between detections, in stream
                                                                         order
one register address              two writes                             applied in stream order, the later one stays
reserved address                  write                                  accepted, no effect
lanes                             both contexts ready at a phase         the context that did not run the last phase goes
                                  boundary                               first
steering store                    phases of the two contexts             order free, each phase writes all steering words
                                                                         it reads before reading it
steering word                     write in one pass, read in the next    the write lands first
lane target parameters            angle update for one context, passes   order free, parameters are held per context
                                  of the other
solver                            a product of one context while the     the product waits in a two-entry queue until the
                                  program of the other is running        running program ends
output stage                      both contexts finished                 the earlier detection in the stream leaves first
stream FIFO                       full FIFO, next descriptor or write    the ingress stalls
result port                       tracker stall, in_clk reset            the beat stays valid (only core_rst_n withdraws it)
================================  =====================================  ======================================================


Revision with late changes
==========================

The revision with late changes holds two functional changes on top of the base
described above. Ports, port timing and packet formats are the same in both
revisions, and everything above applies to the revision unless this section says
otherwise.

Step halving (ECO 1)
--------------------

ECO 1 adds no register and changes no field of the result packet. It changes
how the angles of an order are updated, so results can differ from the base's.

Each iteration measures the residual at the angles it starts from, which is the
residual that the previous update left. When the previous update was a
Gauss-Newton step and this residual is above the one measured before that step,
the iteration does not apply a new step. It is a retry instead. Each angle goes
back by half of the previous step, rounded toward zero in u LSBs, and is clamped
to the grid as before. A retry follows only a Gauss-Newton step, never another
retry, and the first update of an order is always a step. A compare that shows
no rise, a tie included, lets the new step go ahead.

A retry is an angle update like any other. It is counted in the iteration fields
of beat 0 and against ITER_CAP, and the order converges when every half step of
the retry is below STEP_TOL. An order therefore has at most ITER_CAP div 2
retries, two at the reset cap of 4. A small pivot or a curvature that is not
positive still flags the order at once, in an iteration that would have retried
as well. The result packet does not mark retries. A detection without a retry
gives the same result as in the base, so every detection with ITER_CAP at 1 does.

Every iteration of the revision adds K + 1 residual passes, so the worst-case
detection (three coarse bins, ITER_CAP 4, STEP_TOL 0) takes 245 passes or 7,840
cycles of lane time. On the sustained workload the revision measures 7,866 core
cycles per detection, which meets the limit of 8,192. The latencies of a
detection grow by about the same share as its passes (a sixth), which is an
estimate from the pass schedule.

Excluded-channel register (ECO 2)
---------------------------------

The revision takes address 0x2003, which the base reserves, for one more
register. The reserved range then starts at 0x2004.

=======  ================  ==============================================  ============
address  name              data                                            reset value
=======  ================  ==============================================  ============
0x2003   EXCLUDED_CHANNEL  [8] enable, [7:0] channel left out of the fit   enable 0
=======  ================  ==============================================  ============

With the enable set and a channel of 0 to 191, that channel drops out of every
product the lanes form, the residual included. The result is then the fit of the
other 191 channels, exactly as if the channel's sample and its calibration
entries were all zero. An index of 192 to 255, or a clear enable, excludes
nothing. Only one channel can be excluded at a time, and each write replaces the
previous one. Data bits [63:9] are ignored. For example, data 0x14D excludes
channel 77, while 0x04D and 0x1C0 exclude none. There is no read path.

A write takes effect as a STEP_TOL write does. It applies to every detection
after it in the stream and to none before it, because the block applies it only
when no detection is in flight. A core reset returns the register to its reset
value, and an in_clk reset keeps it.
