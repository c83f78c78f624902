Rinjani-PKE interface
=====================

This note is the contract of the ``rinjani_pke`` block at its ports and
registers. The reference model and the testbench are written from it. All
figures are for one instance, which serves 64 of the line's 512 points.

Ports
-----

Every core port is sampled or driven on the rising edge of ``core_clk``, and
every fabric port on the rising edge of ``fabric_clk``. The two clocks are
asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - south, west end
     - core clock, 1.35 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core
     - south, west end
     - core reset, active low, synchronous
   * - ``spec_valid``
     - in
     - 1
     - core
     - south
     - a beat is offered
   * - ``spec_ready``
     - out
     - 1
     - core
     - south
     - the block can take a beat
   * - ``spec_first``
     - in
     - 1
     - core
     - south
     - the beat is beat 0 of a spectrum
   * - ``spec_point``
     - in
     - 6
     - core
     - south
     - point number within the instance, read with beat 0
   * - ``spec_data``
     - in
     - 192
     - core
     - south
     - 16 pixels of 12 bits, pixel k of the beat in bits 12k+11:12k
   * - ``chain_in_valid``
     - in
     - 1
     - core
     - west
     - a word arrives from the west neighbour
   * - ``chain_in_data``
     - in
     - 128
     - core
     - west
     - point word from the west
   * - ``chain_in_credit``
     - out
     - 1
     - core
     - west
     - one pulse for each slot freed in the input buffer
   * - ``chain_out_valid``
     - out
     - 1
     - core
     - east
     - a word leaves to the east
   * - ``chain_out_data``
     - out
     - 128
     - core
     - east
     - point word to the east
   * - ``chain_out_credit``
     - in
     - 1
     - core
     - east
     - one pulse for each slot freed in the east neighbour
   * - ``ts_in``
     - in
     - 32
     - core
     - west
     - line timestamp from the west
   * - ``ts_in_strobe``
     - in
     - 1
     - core
     - west
     - ``ts_in`` holds a new timestamp
   * - ``ts_out``
     - out
     - 32
     - core
     - east
     - line timestamp to the east
   * - ``ts_out_strobe``
     - out
     - 1
     - core
     - east
     - ``ts_out`` holds a new timestamp
   * - ``scan_en``
     - in
     - 1
     - core
     - south, west end
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - core or fabric
     - south, west end
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - core or fabric
     - south, west end
     - scan chain outputs, 0 in the RTL
   * - ``fabric_clk``
     - in
     - 1
     -
     - north
     - register clock, 400 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - north
     - AHB-Lite bus reset, active low, synchronous
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - fabric
     - north
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready`` in; ``hreadyout``, ``hrdata[31:0]``, ``hresp`` out
   * - ``irq``
     - out
     - 1
     - fabric
     - north
     - interrupt, active high, level

Spectrum input
--------------

A beat is transferred at a rising edge of ``core_clk`` at which
``spec_valid``, ``spec_ready`` and ``core_rst_n`` are all high. A beat offered
while ``core_rst_n`` is low is never taken, even if ``spec_ready`` is still
high in the first two cycles of the reset. The sender may change ``spec_valid``
and the data at any time while no transfer takes place.

A spectrum is 16 consecutive transferred beats. The first has ``spec_first``
high and carries ``spec_point``. Beat ``b`` (0 to 15) holds pixels ``16b`` to
``16b+15``, pixel ``16b+k`` in bits ``12k+11:12k`` of ``spec_data``. The
beats after the first must have ``spec_first`` low. ``spec_point`` is read
only with beat 0.

Framing errors:

* A beat with ``spec_first`` low while no spectrum is open (after reset, or
  after beat 15) is dropped. It sets ``STATUS.FRAMING`` and yields no word.
* A beat with ``spec_first`` high while a spectrum is open (beats 1 to 15
  expected) cuts the open spectrum. The cut spectrum still yields its word,
  with bit 125 set, no valid distance, all distances 0, and bits 126 and 127
  clear. ``STATUS.FRAMING`` is set. The new beat starts a new spectrum as
  usual, although it may be held first, as described below.

``spec_ready`` is low while ``core_rst_n`` is low, and after a core reset
until the core has received the configuration registers (``STATUS.READY``).
It is also low while eight point words are reserved: a word is reserved when
beat 0 of a spectrum is transferred, and released when the word leaves on
``chain_out``. So a stalled chain stops the input after at most eight
spectra.

Every spectrum, cut or not, occupies the input for at least 16 cycles. A
spectrum starts at the edge that transfers its beat 0, unless that beat cuts
a spectrum that started fewer than 16 edges before. Such a beat 0 is taken
and held, and its spectrum starts 16 edges after the start of the spectrum
that it cuts. For a spectrum that starts at edge ``s`` and is cut at edge
``c`` with ``c < s + 16``, ``spec_ready`` is therefore low at edges ``c + 1``
to ``s + 16``, and the next beat can be transferred at edge ``s + 17`` at the
earliest. A held beat 0 still takes its configuration, point number and line
timestamp at the edge that transferred it. Full spectra, and spectra cut 16
or more edges after their start, never see this stall.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - source
   * - raw pixel ``r``
     - unsigned, 12 bits
     - ``spec_data``
   * - dark ``d``
     - unsigned, 16 bits, raw units
     - calibration memory
   * - gain ``g``
     - unsigned Q2.14 (0 to 3.99994)
     - calibration memory
   * - normalized pixel ``n``
     - unsigned Q14.2, 16 bits
     - ``n = floor(max(r - d, 0) * g / 2^12)``
   * - start threshold, floor
     - unsigned Q14.2, 16 bits
     - ``START_THRESHOLD``, ``FLOOR``
   * - fraction ``f``
     - unsigned Q0.8 (0 to 255/256)
     - ``FRACTION``
   * - candidate threshold ``c(p)``
     - unsigned Q14.2, 16 bits
     - ``c(p) = max(FLOOR, floor(n(p) * f / 2^8))``
   * - peak position ``P``
     - unsigned Q8.6, 14 bits
     - centroid
   * - coefficients ``c3`` to ``c0``
     - signed, 24 bits
     - coefficient memory
   * - distance
     - signed, 24 bits, saturated
     - mapper

The largest normalized pixel is ``floor(4095 * 65535 / 4096) = 65519``, so
``n`` never overflows 16 bits.

Peak detection
--------------

The normalized spectrum is ``n(0)`` to ``n(255)``.

**Local maximum.** Pixel ``p`` is a local maximum when ``1 <= p <= 254``,
``n(p) > n(p+1)``, and the nearest pixel ``q < p`` with ``n(q) != n(p)``
exists and has ``n(q) < n(p)``. A flat top therefore gives exactly one local
maximum, at its last pixel, and a flat step on a flank gives none. For
``n(14..17) = 900, 1000, 1000, 900`` the local maximum is pixel 16. Pixels 0
and 255 are never local maxima.

**Threshold.** Each beat ``b`` of a spectrum is judged against a threshold
``T(b)``. ``T(b)`` is ``START_THRESHOLD`` when ``b <= 1`` or when no peak was
accepted in beats 0 to ``b-2``. Otherwise it is ``c(p)`` of the last peak
``p`` accepted in beats 0 to ``b-2``. An acceptance thus moves the threshold
from the second beat after it. Nothing carries over from one spectrum to the
next.

**Acceptance.** A pixel of beat ``b`` qualifies when it is a local maximum and
``n(p) > T(b)``. If fewer than four peaks have been accepted in beats 0 to
``b-1``, the lowest qualifying pixel of beat ``b`` is accepted and the others
of that beat are ignored. If four have already been accepted, a qualifying
pixel sets bit 126 of the word (peak overflow) and is otherwise ignored.

Peaks are numbered 0 to 3 in the order of acceptance, which is the order of
their pixels.

Centroid
--------

For an accepted peak at pixel ``p`` with amplitude ``A = n(p)``, the window is
pixels ``k = p-7`` to ``p+7`` that lie in 0 to 255. The weight of pixel ``k``
is ``w(k) = max(0, 2 * n(k) - A)``, which is the excess over ``A/2`` in units
of half a normalized step. Pixels outside 0 to 255 have weight 0. With

* ``S0 = sum of w(k)``
* ``S1 = sum of (k - p + 7) * w(k)``

the position is ``P = 64 * (p - 7) + floor(64 * S1 / S0)``. ``S0 >= A > 0``,
because ``w(p) = A``. ``P`` is the centroid truncated towards zero to six
fraction bits, in 0 to 16383.

Mapper
------

``P`` selects segment ``s = P[13:11]`` (32 pixels each) and the offset
``u = P[10:0]``, read as the fraction ``u / 2048`` of the segment. The
coefficients ``c3``, ``c2``, ``c1``, ``c0`` of the point and segment come from
the coefficient memory. Each Horner step rounds to nearest with ties up::

    step(v, c) = floor((v * u + 1024) / 2048) + c
    t1 = step(c3, c2)          25 bits signed
    t2 = step(t1, c1)          26 bits signed
    t3 = step(t2, c0)          27 bits signed
    distance = min(max(t3, -2^23), 2^23 - 1)

Intermediate results keep their full width. Only the distance is saturated,
and a saturated distance sets bit 127 of the word. For ``u = 1024``,
``c3 = c2 = 6000000``, ``c1 = -4000000`` and ``c0 = 0``, ``t1 = 9000000``,
``t2 = 500000`` and the distance is 250000.

Full-scale pixels
-----------------

The sensor clips at a raw value of 4095. From release 1.1, bit 127 of the
word is set when a distance of the word saturated, or when any raw pixel of
the spectrum equals 4095. Every pixel of every transferred beat of the
spectrum counts, in all 16 pixel positions, and the raw ``spec_data`` value is
compared before dark subtraction and gain. A pixel of 4094 does not count.
In release 1.0 bit 127 is set by a saturated distance alone.

The flag marks the spectrum, not a peak. It has two consequences that the
system must allow for:

* A clean peak in a clipped spectrum is marked too. In a spectrum with
  accepted peaks at pixels 81 and 110, where only pixel 110 is 4095, the word
  has bit 127 set although the distance of peak 0 is clean.
* A pixel stuck at 4095 marks every word of its point, whether or not an
  accepted peak's window holds it, and raises ``STATUS.SATURATED`` on every
  line. Software masks the interrupt (``IRQ_ENABLE`` bit 2) for a sensor with
  such a defect.

A clipped spectrum with no accepted peak has bit 127 set too, with valid flags
0000. A cut spectrum keeps only bit 125 of the status bits, so its bit 127 is
0 whatever its pixels. A held beat 0 counts for the spectrum that it starts. A
dropped stray beat counts for no spectrum. ``STATUS.SATURATED`` and ``irq``
follow bit 127 of each local word as it leaves, as in release 1.0. The ports,
pins, register map, throughput, the word's latency and the order of words are
the same in both releases, and so is the ``ID`` register, so software tells
the releases apart by the chip's own version.

Point word
----------

Every spectrum yields exactly one 128-bit word, in the order in which the
spectra arrived.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0, 47:24, 71:48, 95:72
     - distance of peak 0, 1, 2, 3; 0 where the peak is missing
   * - 99:96
     - valid flag of peak 0 to 3 (bit 96 for peak 0)
   * - 108:100
     - global point number, ``(POINT_BASE + spec_point) mod 512``
   * - 124:109
     - line tag, bits 15:0 of the line timestamp bound to the spectrum
   * - 125
     - framing error: the spectrum was cut
   * - 126
     - peak overflow: a qualifying pixel was seen after the fourth acceptance
   * - 127
     - saturated: a distance saturated, or a raw pixel of the spectrum is
       4095 (release 1.1); a distance saturated (release 1.0)

Valid flags are set for peaks 0 to ``N-1``, where ``N`` is the number of
accepted peaks, so they read 0000, 0001, 0011, 0111 or 1111.

Configuration in force
----------------------

A spectrum uses the ``START_THRESHOLD``, ``FLOOR``, ``FRACTION`` and
``POINT_BASE`` values that the core holds when its beat 0 is transferred, for
all of its beats and its word. A register write reaches the core within 20
``fabric_clk`` cycles. ``STATUS.CONFIG_PENDING`` reads 1 from the write
until the core has the value, and 0 within 20 ``fabric_clk`` cycles of the
last write, or of the end of a reset.

Line timestamp
--------------

``ts_in`` is taken when ``ts_in_strobe`` is high. It becomes the instance's
timestamp one cycle later, and leaves on ``ts_out`` with ``ts_out_strobe``
exactly three cycles after it arrived: a strobe sampled at edge ``k`` appears
on ``ts_out_strobe`` after edge ``k+3``.

A spectrum with ``spec_point = 0`` binds the timestamp in force when its beat
0 is transferred. From release 1.3 the first spectrum after a core reset
binds in the same way, whatever its point. A spectrum that binds, and every
later one up to the next that binds, carry bits 15:0 of the bound timestamp
as line tag. The chip must therefore send the strobe at least 32
``core_clk`` cycles before the first spectrum of a line, so that it has
passed all eight instances. After reset the timestamp and line tag are 0.

In releases 1.0 to 1.2 only a spectrum of point 0 binds, so every spectrum
after a core reset carries line tag 0 until the next spectrum of point 0.
From release 1.3 a line that the chip resumes at point ``k`` after a core
reset carries the timestamp that the chip sends again for it. Binding
depends only on the transfer of beat 0:

* A cut spectrum binds like a full one, and its word carries the tag beside
  bit 125.
* A held beat 0 binds, or takes the bound tag, at the edge that transferred
  it. It never comes first after a core reset, because it needs an open
  spectrum to cut.
* A stray beat is no spectrum and binds nothing.
* A fabric reset alone changes neither the timestamp nor the binding.

The ports, register map, throughput, latency, order of words and ``ID`` of
release 1.3 are those of release 1.2.

**Strobe after a core reset.** The timestamp registers are held in reset
until the core's registered reset releases them (Resets), so a strobe counts
only from the second edge after ``core_rst_n`` rises, as a word on
``chain_in`` does. A strobe sampled while ``core_rst_n`` is low, or at the
first edge that samples it high, is lost. It does not leave on ``ts_out``,
and the timestamp stays 0. A chip that resumes a line therefore sends the
strobe after that edge and at least 32 ``core_clk`` cycles before the first
resumed spectrum, as for the start of a line.

The table numbers the edges of a 32-cycle reset from its release, with edge
1 the first that samples ``core_rst_n`` high.

.. list-table::
   :header-rows: 1

   * - strobe sampled at
     - ``ts_out_strobe``
     - tag of the first resumed spectrum
   * - edge -4, in the reset
     - none
     - 0
   * - edge 0, the last of the reset
     - none
     - 0
   * - edge 1
     - none
     - 0
   * - edge 2
     - after edge 5
     - bits 15:0 of the strobe's timestamp
   * - edge 3
     - after edge 6
     - bits 15:0 of the strobe's timestamp

``spec_ready`` rises once the core has the configuration again, at edges 15
to 19 in simulation (16 to 20 in the 1.5 GHz grade). With the strobe at edge 2, the first resumed spectrum
may start at edge 34 at the earliest, so it waits for the strobe's lead and
not for ``spec_ready``.

Result chain
------------

A word is transferred on ``chain_in`` at an edge at which ``chain_in_valid``
is high, from the second edge after ``core_rst_n`` rises. The sender must hold a credit for it. The
block's input buffer has eight slots, and ``chain_in_credit`` pulses high for
one cycle for each word that leaves it. The pulse for a word comes at least
three cycles after the word arrived and before the word leaves on
``chain_out``. The west neighbour therefore starts with eight credits after
reset.

The block sends on ``chain_out`` only while it holds a credit. It starts with
eight after reset, spends one for each word sent, and gains one for each cycle
in which ``chain_out_credit`` is high. Words from the west go first: a local
word is sent only in a cycle in which the input buffer holds no word ready to
leave. Words from the west leave in the order they came, and so do local
words. A word sampled on ``chain_in`` at edge ``k`` that meets an empty
input buffer and a credit appears on ``chain_out`` after edge ``k+3``, or
after edge ``k+4`` when a local word took that cycle.

Every instance of a row must see ``core_rst_n`` rise on the same
``core_clk`` edge, so every link leaves reset in the same cycle with full
credit. The chip delivers the reset through retiming registers with the same
number of stages to every instance (see the integration notes). A block must
not be reset alone while its neighbours run.

Registers
---------

The registers sit on the AHB-Lite slave. Only word transfers (``hsize = 2``)
to word-aligned addresses are accepted. Any other size, an unaligned address
or an offset not listed answers ERROR and changes nothing. ``hburst`` and
``hprot`` are ignored, and IDLE and BUSY transfers answer OKAY with no wait
state. Reads and writes of every register but ``MEM_COMMAND`` answer OKAY with
no wait state.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504B_0001
     - block identifier; writes are ignored
   * - 0x004
     - ``START_THRESHOLD``
     - RW
     - 0x0000_0400
     - 15:0 start threshold (256.0)
   * - 0x008
     - ``FLOOR``
     - RW
     - 0x0000_0100
     - 15:0 threshold floor (64.0)
   * - 0x00C
     - ``FRACTION``
     - RW
     - 0x0000_0080
     - 7:0 fraction (0.5)
   * - 0x010
     - ``POINT_BASE``
     - RW
     - 0x0000_0000
     - 8:0 global number of point 0
   * - 0x014
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - 0 ``FRAMING``, 1 ``OVERFLOW``, 2 ``SATURATED`` (sticky, write 1 to
       clear); 8 ``READY`` (core out of reset and configured), 9
       ``CONFIG_PENDING`` (read only)
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - 2:0 enables for ``STATUS`` bits 2:0
   * - 0x020
     - ``MEM_COMMAND``
     - RW
     - 0x0000_0000
     - 31 write (1) or read (0), 15:8 word address, 3:0 target; a write
       starts a staged access
   * - 0x040 to 0x05C
     - ``MEM_DATA0`` to ``MEM_DATA7``
     - RW
     - 0x0000_0000
     - staging word, ``MEM_DATAi`` holds bits ``32i+31:32i`` of a memory word

Unused register bits read 0 and are not stored.

``STATUS`` bits 2:0 are set by events in the core and seen by the fabric
within 16 ``fabric_clk`` cycles. ``FRAMING`` is set by the transfer of a
stray beat or of a beat 0 that cuts a spectrum, ``OVERFLOW`` and
``SATURATED`` by a word of this instance that leaves with bit 126 or 127
set. Words passed on from the west set neither. An event from the start of a
fabric reset until four ``core_clk`` cycles after its end may be lost. Until
the core's first reset after power-up, its unknown state may set ``STATUS``
bits 2:0, so software clears ``STATUS`` once both resets have ended. Writing 1 to a bit clears it from the next cycle, unless an event
sets it in the same cycle, which wins. ``irq`` is high one cycle after any
``STATUS`` bit 2:0 is set with its enable, and stays high until the bits or
enables are cleared.

Memories
--------

**Calibration.** Target ``m`` (0 to 7) is calibration macro ``m``, which holds
pixels ``16b + 2m`` and ``16b + 2m + 1`` of every beat ``b``. Its word address
is ``{point[5:0], b[3:2]}``. Within the word, for ``q = b mod 4`` and
``e = 0, 1`` (pixel ``16b + 2m + e``), the dark value is in bits
``64q + 32e + 15 : 64q + 32e`` and the gain in bits
``64q + 32e + 31 : 64q + 32e + 16``.

**Coefficients.** Target 8 + ``k`` (``k`` = 0, 1) is coefficient macro ``k``,
which holds points with ``point[5] = k``. Its word address is
``{point[4:0], s[2:0]}``. ``c0`` is in bits 23:0, ``c1`` in 47:24, ``c2`` in
71:48 and ``c3`` in 95:72. Bits 127:96 are stored and not used.

Targets 10 to 15 answer ERROR.

**Staged access.** Software writes ``MEM_DATA0`` to ``MEM_DATA7`` and then
``MEM_COMMAND``. The data phase of that write is held with ``hreadyout`` low
until the core has made the access, and then answers OKAY. A write copies
the 256 bits of ``MEM_DATA`` (128 bits, ``MEM_DATA0`` to ``MEM_DATA3``, for a
coefficient macro) to the word. A read loads the word into ``MEM_DATA``
before the OKAY (``MEM_DATA4`` to ``MEM_DATA7`` read 0 after a coefficient
read). ``MEM_COMMAND`` reads back the last value written to it.

The command answers ERROR, without touching the memory, if the core is in
reset or not yet ready when the write arrives. If the core is reset while the
command waits, the command answers ERROR, and the memory word may or may not
have been written; if the core had already made the access, it may answer
OKAY within four ``fabric_clk`` cycles of the reset's first edge, with a
read's word loaded. A command that answers ERROR leaves ``MEM_DATA``
unchanged.

**Collisions.** The lanes read a calibration macro in one cycle of every four
beats, and the mapper reads a coefficient macro once for each peak. A staged
access waits for the first cycle in which its macro is not read by the data
path, so it never disturbs a spectrum. A spectrum whose beat 0 is transferred
after the OKAY of a staged write uses the new word. A spectrum already in
flight may use the old or the new word, chosen independently for each group
of four beats (calibration) and each peak (coefficients). The order is free.

Resets
------

Both resets are active low and must be released synchronously to their own
clock. Both clocks run throughout a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - every core register: the data path, the trackers, the result chain
       with its credits, the line timestamp, the core copy of the
       configuration, the core side of every handshake with the fabric,
       but not a read word that the fabric has yet to load
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - every fabric register: the registers to their reset values, the
       staging words, ``STATUS`` and ``irq``, the fabric side of every
       handshake with the core

The lengths cover a clock gate forced open by the reset, the pipelines, and
the other domain seeing the reset through its synchronizer and clearing its
own side of each handshake before the reset ends.

The core registers ``core_rst_n`` once beside its pin, so the core enters
and leaves reset one cycle after the port. ``core_rst_n`` is sampled low at
edge ``k`` and the core registers are cleared at edge ``k+1``.

**Core reset alone.** The block drops all spectra and words in flight.
``spec_ready`` and ``chain_in_credit`` are low and ``chain_out_valid`` is low
after edge ``k+1`` and until the reset ends. After the reset ends, the
fabric sees the core come out of reset and resends every configuration
register, and ``spec_ready`` rises once the core has them (``STATUS.READY``).
A staged access waiting at the reset answers ERROR, and one that arrives
while the core is in reset or not yet ready answers ERROR. Register reads and
configuration writes answer OKAY throughout. The fabric sees
``STATUS.READY`` at the sixth ``fabric_clk`` edge after the core leaves reset
(the seventh in the 1.5 GHz grade). In the grade it follows four core cycles
after the core has the configuration registers, so that a staged access in
the first fabric cycles after a core reset answers ERROR at the grade's clock
ratio as it does at 1.35 GHz; ``spec_ready`` is not delayed.

**Fabric reset alone.** The registers return to their reset values, and the
fabric then sends them to the core as after any write, so that the
registers and the core copies agree again. The core goes on processing
spectra, and the new values apply to spectra whose beat 0 is transferred
after the core has them. A staged command under way when the fabric reset
begins is carried out whole or not at all, and its word is written or left
as it was. The AHB slave is out of reset at the same edge as the bus master
and answers the first transfer after the reset.
