Cowberry-EMIP interface specification
=====================================

This document gives what is seen at the ports and registers of ``emip_top``,
fully enough to verify the block from its ports. The function behind it is in
the Cowberry-EMIP specification.

Ports
-----

=============  =====  =========  ==========================================================
port           dir    width      function
=============  =====  =========  ==========================================================
clk_core       in     1          core clock, 137 MHz
rst_core_n     in     1          core reset, active low, asserted asynchronously
smp_data       in     256        sample: channel ``c`` in bits ``32c+31 .. 32c``, Q in the
                                 upper half, 16-bit two's complement
smp_clip       in     8          clip flag of each channel
smp_valid      in     1          a sample is offered in this cycle
seq_noise      in     1          noise-window gate, sampled with ``smp_valid``
seq_echo       in     1          echo gate, sampled with ``smp_valid``
cln_data       out    128        cleaned coils 0 to 3, packed as ``smp_data[127:0]``
cln_valid      out    1          ``cln_data`` holds a cleaned echo sample in this cycle
clk_reg        in     1          register port clock, 50 MHz, asynchronous to clk_core
rst_reg_n      in     1          register port reset, active low, asserted asynchronously
reg_req        in     1          request, four-phase
reg_we         in     1          1 for a write
reg_addr       in     12         word address
reg_wdata      in     32         write data
reg_ack        out    1          acknowledge, four-phase
reg_rdata      out    32         read data, valid while ``reg_ack`` is high after a read
test_mode      in     1          0 in operation; 1 clocks the clk_reg domain from clk_core
                                 and bypasses the reset synchronizers
scan_en        in     1          scan shift enable; 0 in operation
scan_in        in     8          scan chain inputs
scan_out       out    8          scan chain outputs
=============  =====  =========  ==========================================================

All inputs except the resets are sampled on the rising edge of their clock
(``reg_*`` on ``clk_reg``, the rest on ``clk_core``). ``cln_*`` change on the
rising edge of ``clk_core`` and ``reg_ack``, ``reg_rdata`` on that of
``clk_reg``.

Sample port
-----------

The port has no backpressure. A sample is offered by holding ``smp_valid``
high for one cycle. It is accepted when the core is out of reset and
initialized (STATUS.READY) and the engine is not in a locked activity (see
the Cowberry-EMIP specification, section *Sample acceptance and the engine*).
Samples must be at least 680 cycles apart. Closer samples are dropped while
the engine is locked; each dropped sample sets STATUS.OVERRUN, is not written
into the history and clears the clean run. A sample offered while
``rst_core_n`` is low, during initialization, or while a restart waits for
the current activity to end, is ignored and sets nothing (STATUS.READY is
low in all three).

Cleaned output
--------------

For every accepted echo sample, ``cln_valid`` is high for exactly one cycle,
at most 96 cycles (76 in the RTL) after the sample was offered. ``cln_data``
then carries ``d_c - w_c^H u`` for each coil, rounded to 16 bits, with the
weights as they stood when the sample was accepted. Until the first training
step completes after initialization the weights are zero, so the cleaned
output equals the coil samples, except that -32768 leaves as -32767. Outputs
leave in the order of their samples. ``cln_valid`` is low during reset and
initialization, and ``cln_data`` is zero after reset.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may then start the next transfer.

A transfer takes about ten ``clk_reg`` cycles to a register, longer to a
memory word whose bank is busy (at most about 140 ``clk_core`` cycles more).
Unused addresses read as zero and ignore writes; every request is
acknowledged.

Registers
^^^^^^^^^

Addresses are word addresses. Fields not listed read as zero and ignore
writes.

==========  ==================  ======  ==========  ===================================================
address     name                access  reset       function
==========  ==================  ======  ==========  ===================================================
0x000       ID                  RO      0x454D4950  identification, "EMIP"
0x001       CONTROL             RW      0x1A        [3:0] FORGET ``m``, ``1/lambda = 1 + 2^-m``;
                                                    [4] TRAIN, 1 lets noise samples start steps
0x002       INIT_SCALE          RW      0x040000    [23:0] ``c``, the diagonal of ``P`` at
                                                    initialization (two's complement, 18 fraction
                                                    bits; only positive values are meaningful)
0x003       COMMAND             WO      --          [0] RESTART: write 1 to rerun initialization
0x004       STATUS              RO/W1C  0x0         [0] READY, [1] TRAINING (a step is running),
                                                    [2] PENDING, [3] HOLD (forgetting held),
                                                    [4] OVERRUN (sticky, write 1 to clear),
                                                    [5] NEGATIVE (revision B: a
                                                    step's final ``u^H pi`` was negative; sticky,
                                                    write 1 to clear; zero in revision A), [6] CLEAN
                                                    (the clean run has reached 7)
0x005       STEP_COUNT          RO      0           [31:0] completed training steps, wraps
0x006       ABANDON_COUNT       RO      0           [31:0] steps abandoned by an echo sample or a
                                                    restart, wraps
0x007       STEP_CYCLES         RO      0           [15:0] cycles from acceptance to completion of
                                                    the last completed step
0x008       TURNAROUND_CYCLES   RO      0           [15:0] gain turnaround of the last completed step
0x009       PREDICT_CYCLES      RO      0           [15:0] cycles from the first weight read to the
                                                    cleaned output of the last prediction
0x00A       ECHO_COUNT          RO      0           [31:0] cleaned samples sent, wraps
0x00B       SAMPLE_COUNT        RO      0           [31:0] accepted samples, wraps
0x00C       HIST_POINTER        RO      0           [7:0] history word that the next sample takes
0x100       WEIGHT              RO      --          0x100 + 64 c + 2 j + q: coil ``c``, index ``j``,
.. 0x1FF                                            ``q`` = 0 for I, 1 for Q, 32 bits each
0x800       HISTORY             RO      --          0x800 + 256 ch + a: channel ``ch`` at history
.. 0xFFF                                            word ``a``, Q in [31:16], I in [15:0]
==========  ==================  ======  ==========  ===================================================

Registers STEP_COUNT to HIST_POINTER, OVERRUN and NEGATIVE are reset by
``rst_core_n`` only, and a restart clears none of them. READY, TRAINING,
PENDING, HOLD and CLEAN show the engine's state. ``rst_core_n`` and a restart
leave the history words as they are. In revision B, NEGATIVE reads 1 from
cycle 1,167 after the acceptance of a step whose final ``u^H pi`` is negative,
which shows that the matrix has lost positive definiteness, and it stays set
until the host writes 1 to bit 5 (Cowberry-EMIP specification, section
*Revision B*). A negative partial sum of ``u^H pi`` never sets it. A write
ignores the bits above the register's field; no field reaches above bit 23, so
``reg_wdata[31:24]`` is never read.

Reading a weight's I word returns it and loads the weight's Q word into a
holding register; reading any Q word returns that holding register. A host
that reads I then Q of one weight therefore gets one consistent weight, even
if an update pass runs between the two reads.

Requests that meet
------------------

=========================================================  ==========================================================
case                                                       outcome
=========================================================  ==========================================================
history read and sample write on one bank in one cycle     the sample write is done first, the read one cycle later,
                                                           so a read of the word being written returns the new sample
history read during a regressor load                       the regressor load has the bank, the read waits
weight read during a weight pass, update or prediction     the read waits for a cycle in which the bank is free, and
                                                           returns the weight as it stands in that cycle (either
                                                           side of an update of that weight, the order is free)
write to CONTROL during a step                             FORGET and TRAIN are sampled at step start; the write acts
                                                           from the next step
write to INIT_SCALE                                        used by the next initialization
RESTART during a step                                      acts at the end of the weight pass, or at once in the
                                                           sweep or gain; the step counts as abandoned
RESTART during a prediction or update pass                 takes effect when that activity ends
RESTART performed in the acceptance cycle of a sample      the sample is taken, and so is one accepted in the next
                                                           cycle. READY falls two cycles after the write, and the
                                                           restart acts as one written during the activity that
                                                           the sample starts
two RESTART writes before initialization starts            one initialization
W1C of NEGATIVE in the cycle of a negative ``u^H pi``      NEGATIVE stays set (revision B)
RESTART while NEGATIVE is set                              NEGATIVE stays set (revision B)
echo or RESTART abandoning a step before cycle 1,166       that step sets no NEGATIVE (revision B)
echo or RESTART abandoning a step in cycle 1,166 or later  a negative final ``u^H pi`` of that step still sets
                                                           NEGATIVE (revision B)
echo sample during a step's sweep or gain                  the step is abandoned (ABANDON_COUNT), P, pi and k stay
                                                           as they were, the sample is predicted at once
echo sample during a weight pass, update pass, prediction  dropped (OVERRUN); cannot happen at 680-cycle spacing
noise sample during a step                                 written into the history, starts nothing
both gates high                                            echo sample
clipped sample                                             written into the history; a noise sample with any clip
                                                           flag set does not train; a reference clip flag also
                                                           clears the clean run, so the next seven samples do not
                                                           train either
=========================================================  ==========================================================

Resets
------

``rst_core_n`` and ``rst_reg_n`` must each be held low for at least 21.9 ns
(three ``clk_core`` periods) with ``clk_reg`` at 50 MHz. With a slower
``clk_reg``, ``rst_core_n`` must also last two ``clk_reg`` periods. A reset of
one domain leaves the other running. ``clk_core`` can run before ``clk_reg``
starts, and the register port can be used once ``clk_reg`` runs and
``rst_reg_n`` has been released.

While ``rst_core_n`` is low, and during the initialization that follows,
samples are ignored and ``cln_valid`` is low. No register request is
acknowledged while ``rst_core_n`` is low or its synchronizer has not released;
``reg_ack`` rises only once the core is out of reset. Registers can be read
and written during initialization (STATUS.READY shows its end), and a weight
read waits until it ends.

While ``rst_reg_n`` is low, ``reg_ack`` is low and requests are ignored.

==========================================  ===========================================================
state when a reset starts                   outcome
==========================================  ===========================================================
rst_core_n, no transfer                     the core restarts and initializes; the port is idle
rst_core_n, request seen by the core        the core's acknowledge drops; after the reset the core sees
before its acknowledge                      the request again and performs it once more (a write is
                                            repeated with the same data, a read returns fresh data)
rst_core_n, acknowledge high                the acknowledge drops; if ``reg_req`` is still high the
                                            access is repeated after the reset; if it is low the
                                            transfer ends normally
rst_reg_n, request raised but not yet       the access either completes once with the held address and
seen by the core                            data, or never happens; no mixture is written, because the
                                            holding registers have no reset and do not change until the
                                            reset's synchronizer has released
rst_reg_n, acknowledge high                 ``reg_ack`` drops at once; the transfer is complete in the
                                            core
after either reset                          the host must wait until ``reg_ack`` is low and start again;
                                            a request raised in the first cycle after ``rst_reg_n``
                                            rises is performed once the synchronizer releases
==========================================  ===========================================================

The host sees a register write either take effect once with its own address
and data or not at all.

Test ports
----------

``test_mode`` and ``scan_en`` must be low in operation. In scan shift
(``test_mode`` and ``scan_en`` high, ``clk_core`` at 25 MHz) data moves from
``scan_in[n]`` to ``scan_out[n]`` through chain ``n``. Both resets must be held
high (inactive) for the whole of shift. Chain lengths are given in the
integration notes.
