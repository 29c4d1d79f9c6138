IBFB interface
==============

The block has a slice input and a kick output on ``clk``, a register port on
``reg_clk`` and the scan ports. This document gives what is seen at the ports
and registers. The timing of the pipeline, the runs and the commit window are
defined in the IBFB block specification.

Release 1.1 adds the kick mask, two registers at 0x44 and 0x45 that leave
chosen bunch slots unkicked. A release 1.1 host that never writes the mask
sees the kicks of release 1.0. Release 1.2 adds spare cells and nothing that
is seen at the ports. Release 1.3, a change in metal alone, keeps
``kick_valid`` low for a masked bunch and gives INFO a metal revision field.
Release 2.0 is a derivative with four modes and release 1.3's function on
new base layers, so INFO reads 0x004. Release 3.0 is a speed grade at
160 MHz with release 1.3's function at five modes on new base layers, and
INFO gains a base-layer field in bits 7:4, so it reads 0x015. Release 4.0
is the five-mode block at 144 MHz with clock gates that cut its power, with
release 1.3's function on new base layers, so INFO reads 0x025. The ports of
every release are the same.

.. list-table::
   :header-rows: 1

   * - Release
     - Masked bunch
     - INFO
   * - 1.0
     - no mask
     - bits 2:0 MODES
   * - 1.1, 1.2
     - 32 slices of 0 with ``kick_valid`` high
     - bits 2:0 MODES, bits 10:8 read 0
   * - 1.3
     - 32 slices of 0 with ``kick_valid`` low
     - bits 2:0 MODES, bits 10:8 REVISION = 1
   * - 2.0
     - 32 slices of 0 with ``kick_valid`` low
     - bits 2:0 MODES = 4, bits 10:8 REVISION = 0 (0x004)
   * - 3.0
     - 32 slices of 0 with ``kick_valid`` low
     - bits 2:0 MODES = 5, bits 7:4 BASE_LAYERS = 1, bits 10:8 REVISION = 0 (0x015)
   * - 4.0
     - 32 slices of 0 with ``kick_valid`` low
     - bits 2:0 MODES = 5, bits 7:4 BASE_LAYERS = 2, bits 10:8 REVISION = 0 (0x025)

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 144 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``slice_data``
     - in
     - 12
     - ``clk``
     - difference-signal slice, two's complement, one per cycle
   * - ``rev_marker``
     - in
     - 1
     - ``clk``
     - revolution marker, a one-cycle pulse once per turn
   * - ``kick_data``
     - out
     - 14
     - ``clk``
     - kick slice, two's complement; zero outside kick windows
   * - ``kick_valid``
     - out
     - 1
     - ``clk``
     - high for the 32 kick slices of each kicked bunch
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request level
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high, zero while it is low
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable and clock-gate test enable
   * - ``scan_mode``
     - in
     - 1
     - static in ``func``
     - scan test mode: reset synchronizers bypassed, SRAMs disabled
   * - ``scan_in``
     - in
     - 8
     - shift mode
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift mode
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be 0 in functional operation.

Slice and kick streams
----------------------

A slice is accepted, and the marker captured, at every ``clk`` edge from the
third after ``rst_n`` rises. There is no valid or ready signal:
the position of each slice in the turn follows from the marker and PHASE. The
kick stream carries 32 slices for each kicked bunch, with ``kick_valid`` high,
starting 10 + MODES edges after the edge that loads the bunch's slice 31 into
the input register (15 edges at the five modes built). The input register is the first
register behind ``slice_data``. Between kick windows ``kick_valid`` is low and
``kick_data`` is zero.

Register handshake
------------------

The port serves one access at a time by a four-phase handshake:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until it sees ``reg_ack`` high.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` holds the value while ``reg_ack`` is high. For a write it is
   zero.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` and clears ``reg_rdata``. The host raises
   ``reg_req`` for the next access only after it has seen ``reg_ack`` low.

An access to the shadow set (coefficients and GAIN) or to an unmapped address
is acknowledged at most four ``reg_clk`` edges after the edge that first
samples ``reg_req`` high. An access to CONTROL, PHASE, COMMIT, STATUS or INFO
is forwarded to ``clk`` and acknowledged at most twelve ``reg_clk`` edges after
that edge. A COMMIT during a run waits in addition for its commit window, at
most one turn. A forwarded access takes effect at a ``clk`` edge after the
``reg_clk`` edge that first samples ``reg_req`` high, and before ``reg_ack``
rises. ``reg_ack`` falls at most four ``reg_clk`` edges after the edge that
first samples ``reg_req`` low.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x00 to 0x27
     - COEF
     - read, write
     - shadow, ``reg_clk``
     - h[mode][tap] at mode x 8 + tap: real part in bits 11:0, imaginary part in bits 27:16, two's complement with 1.0 = 1024
   * - 0x40
     - CONTROL
     - read, write
     - ``clk``
     - bit 0 ENABLE
   * - 0x41
     - PHASE
     - read, write
     - ``clk``
     - bits 10:0, 0 to 1535
   * - 0x42
     - GAIN
     - read, write
     - shadow, ``reg_clk``
     - bits 4:0, right shift of the kick, 0 to 31
   * - 0x43
     - COMMIT
     - write
     - ``clk``
     - bit 0: 1 copies the shadow set into the active set
   * - 0x44
     - MASK_LOW (1.1)
     - read, write
     - shadow, ``reg_clk``
     - bunch slots 0 to 11 in bits 11:0, slots 12 to 23 in bits 27:16; 1 lets the slot be kicked
   * - 0x45
     - MASK_HIGH (1.1)
     - read, write
     - shadow, ``reg_clk``
     - bunch slots 24 to 31 in bits 7:0; 1 lets the slot be kicked
   * - 0x48
     - STATUS
     - read, write 1 to clear
     - ``clk``
     - bit 0 RUNNING, bit 1 MARKER_ERROR, bit 2 MARKER_MISSING, bit 3 LOCKED, bits 6:4 DEPTH
   * - 0x4F
     - INFO
     - read
     - ``clk``
     - bits 2:0 MODES, bits 7:4 BASE_LAYERS (3.0 and later), bits 10:8 REVISION (1.3 and later)

All other addresses, and the coefficient addresses of modes at or above MODES,
are unmapped. In release 1.0, 0x44 and 0x45 are unmapped too. Bits that no
field names read as zero and are ignored on write.

Reset values are zero for every register except the mask, whose bits reset to
1, so MASK_LOW reads 0x0FFF_0FFF and MASK_HIGH reads 0x0000_00FF. The shadow
set (COEF, GAIN and the mask) is reset by ``reg_rst_n``. The active set,
CONTROL, PHASE and STATUS are reset by ``rst_n``.

Register behaviour
------------------

COEF and GAIN are written to the shadow set and read back from it. The active
set, which the MAC and the inverse transform use, cannot be read. A write takes
effect in the datapath only through COMMIT.

CONTROL.ENABLE set to 1 arms the sequencer: a run starts at the next captured
marker. ENABLE cleared ends the run at the edge at which the write lands.
Writing the value that ENABLE already has causes no event.

PHASE gives the number of ``clk`` cycles from the captured marker to the first
slice of bunch 0. A written value from 1536 to 2047 is stored less 1536. Every
PHASE write ends a run in progress, even with the same value, and the new value
takes effect at the next captured marker, which starts a new run while ENABLE
is 1.

COMMIT with bit 0 set copies the whole shadow set, coefficients, GAIN and in
release 1.1 the mask, into the active set and is acknowledged once the copy is
made (commit window in the IBFB block specification). COMMIT with bit 0 clear makes no copy and is
acknowledged at once. A COMMIT reads as zero.

STATUS is read as one snapshot of one ``clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - RUNNING
     - a run is in progress
   * - 1
     - MARKER_ERROR
     - sticky: a marker arrived away from its expected edge and relocked the sequencer
   * - 2
     - MARKER_MISSING
     - sticky: no marker arrived at an expected edge
   * - 3
     - LOCKED
     - a marker has been captured since ``rst_n``
   * - 6:4
     - DEPTH
     - history depth of the turn that the MAC is computing; 0 at the start of a run, one step at each turn boundary (edge 3 + MODES of bunch 31), at most 7; 0 outside a run

Writing 1 to bit 1 or 2 clears that bit. Writing 0 leaves it. When a clear and
a new event fall on the same edge, the bit stays set.

INFO reads MODES in bits 2:0 and REVISION in bits 10:8. REVISION is the metal
revision of one set of base layers: 0 in releases 1.0 to 1.2, 1 in release
1.3 and 2 in release 1.4, and each later metal-only release steps it, so that
software can tell the revisions apart. Release 2.0 has base layers of its own
and starts again at 0, and release 2.1 reads 1. BASE_LAYERS in bits 7:4 names
the set of base layers. It reads 0 in releases 1.0 to 2.1, 1 in the 160 MHz
grade and 2 in the power-recovery level, whose REVISION is 0 in releases 3.0
and 4.0 and 1 in releases 3.1 and 4.1. INFO therefore reads 0x205 in release
1.4, 0x104 in 2.1, 0x115 in 3.1 and 0x125 in 4.1. Without the field the
grade would read 0x005, as releases 1.1 and 1.2 do, whose masked bunches keep
``kick_valid`` high, so software must read both fields before it relies on
``kick_valid`` low for a masked bunch. Writes to INFO are ignored.

Kick mask
~~~~~~~~~

MASK_LOW and MASK_HIGH are written to the shadow set and read back from it, as
GAIN is. The active mask bit of bunch b is taken at edge 4 of bunch b, together
with the active GAIN, and holds for that bunch's kick window. In releases 1.1
and 1.2 a bunch whose bit is 0 gives 32 kick slices of value 0, with
``kick_valid`` as for a kicked bunch. From release 1.3 its 32 slices keep
``kick_valid`` low and ``kick_data`` zero, so the kick driver sees no window
for it. The masked bunch is still measured, stored in its bank and filtered,
so its kicks are current as soon as its bit is set again.

Note that in release 1.3 a masked window has no ``kick_valid`` to hold it, so
it ends at once when a run ends inside it. Its slices are zero and invalid
either way, so nothing at the ports differs. A kicked window that has started
when a run ends still runs to its end, as in every release.

A COMMIT during a run changes the mask from bunch 0 of the next turn, as it
does the coefficients and GAIN. Every bunch therefore takes its taps, its gain
and its mask bit from one set. Latency and the number of kick slices per turn
are those of release 1.0, and so is the number of windows with ``kick_valid``
high while the mask has its reset value.

Outcomes where requests meet
----------------------------

The port serves one access at a time, so two host accesses never meet. The
remaining cases are listed here.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - COMMIT while no run is in progress, or before a run's first tap-0 operand
     - copy at once, then acknowledge
   * - COMMIT during a run
     - copy at edge 3 + MODES of bunch 31, then acknowledge. Bunch 31 keeps the old coefficients, gain and mask, bunch 0 of the next turn gets the new ones
   * - COMMIT pending when the run ends or relocks
     - copy at once after the end edge, then acknowledge
   * - shadow write while a COMMIT waits
     - cannot occur: the port serves one access at a time
   * - CONTROL write setting ENABLE at the edge that captures a marker
     - the marker starts a run
   * - PHASE write at the edge that captures a marker
     - the run in progress ends, and the marker starts a new run with the new PHASE if ENABLE is 1
   * - ENABLE cleared, PHASE written or marker error during a run
     - a kick window whose first slice was loaded at the end edge or earlier finishes; every later bunch of the run gives no kick
   * - STATUS clear and a new marker event at the same edge
     - the bit stays set
   * - STATUS read across an event
     - the value of one ``clk`` cycle, from before or after the event edge
   * - ``rst_n`` asserted before a forwarded access is acknowledged
     - the port's copy of ``rst_n`` asserts at the first ``reg_clk`` edge after ``rst_n`` falls (the first or the second, when ``rst_n`` falls within the setup and hold window of a ``reg_clk`` edge). At that edge the port can still acknowledge an access that the core finished before ``rst_n`` fell: a read with its whole value, a write whose effect the reset clears; such an access is not repeated. From the next edge there is no acknowledge while the copy is asserted, and the access is forwarded again after the reset while ``reg_req`` is high, and takes effect on the reset core
   * - ``rst_n`` asserted after ``reg_ack`` rose
     - ``reg_ack`` and ``reg_rdata`` stay until ``reg_req`` falls; the access is not repeated
   * - shadow access while ``rst_n`` is asserted
     - held without acknowledge until the port's copy of ``rst_n`` releases, then served. One that the port took before ``rst_n`` fell can still be acknowledged at the edge at which the copy asserts
   * - ``reg_rst_n`` asserted during any access
     - ``reg_ack`` falls at once and the access is dropped; a forwarded write may or may not take effect in the core. A ``reg_req`` still high when the port is ready again is served as a new access.
   * - access started in the first cycle after a reset ends
     - held without acknowledge until the port first samples ``reg_req`` (the third ``reg_clk`` edge after ``rst_n`` rises, the sixth after ``reg_rst_n`` rises), then served as usual with the handshake bounds counted from that edge
   * - access to an unmapped address
     - read returns zero, write is ignored, acknowledged as a shadow access

Kick and reset
--------------

``rst_n`` clears the kick register and ``kick_valid`` at once. After a core
reset the sequencer is unlocked, ENABLE is 0 and the active set is zero (its
mask all ones), so the host must write CONTROL (and COMMIT the coefficients)
again. A ``reg_rst_n`` alone leaves the active set, the runs and the kick
stream unchanged, and sets the shadow mask to all ones with the rest of the
shadow clear.
