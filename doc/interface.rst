Lampasas-VCC interface
======================

This page specifies everything that can be seen at the ports and registers of
``lampasas_vcc``. The testbench and the reference model are written from it.
``LANES`` is the number of site lanes (3 in this design). Fixed-point numbers
written as 10.6 are unsigned, with 10 integer and 6 fraction bits, so 4.0 is
``0x0100``, and 11.6 numbers have one more integer bit.

It describes release 4.0, which takes lines of up to 1,024 pixels and rows of
up to 384 sites. Releases 1.3 to 3.0 behave the same on lines of up to 512
pixels and rows of up to 192 sites, and differ in these places only:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Releases 1.3 to 3.0
     - Release 4.0
   * - ``ID`` version
     - 3
     - 4
   * - Longest line (`Pixel stream`_)
     - 64 beats; beats 65 and later are a framing error
     - 128 beats; beats 129 and later are a framing error
   * - ``SITES`` field and limit
     - 7:0, at most 192 at three lanes
     - 8:0, at most 384 at three lanes
   * - ``ORIGIN`` limit
     - below 509.0
     - below 1,021.0
   * - ``REPEAT`` limit
     - ``2 * R * ceil(S / 16) <= 256``
     - ``2 * R * ceil(S / 32) <= 256``
   * - Record beat (`Record beats`_)
     - first column in 54:47, number of sites in 46:45
     - first column in 54:46, bit 45 zero, no number of sites

Releases 1.1 and 1.2 also read version 2 and classify a site whose footprint
value is zero like any other (`Zero sites`_). Release 1.0 does the same, reads
version 1, and its frame-end beats carry zero in bits 63:56 (`Dropped records
by frame`_).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 GHz from release 2.0 and 1.125 GHz in release 1.3.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Synchronized to ``clk`` inside the block.
   * - ``s_axis_pix_tdata``
     - in
     - 64
     - Eight pixels. Byte ``i`` (bits ``8i+7:8i``) is pixel ``8j+i`` of the
       line, where ``j`` is the beat's index in the line.
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - A beat is present. There is no ``tready``: the block takes every beat.
   * - ``s_axis_pix_tuser``
     - in
     - 1
     - Frame start, on the first beat of a frame.
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - Line end, on the last beat of each line.
   * - ``m_axis_rec_tdata``
     - out
     - 64
     - Record beat or frame-end beat.
   * - ``m_axis_rec_tvalid``
     - out
     - 1
     - A beat is offered. It stays high, with the beat unchanged, until taken
       or until a core reset.
   * - ``m_axis_rec_tready``
     - in
     - 1
     - The aggregator takes the beat.
   * - ``m_axis_rec_tlast``
     - out
     - 1
     - High on a frame-end beat, which closes the frame's packet.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low. Synchronized to ``pclk`` inside the block.
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - APB requester signals (AMBA APB, without ``pprot`` and ``pstrb``).
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - APB completer signals.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in normal operation.
   * - ``test_mode``
     - in
     - 1
     - Test mode: each reset pin drives its domain directly. Held low in
       normal operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains. Chain 7 holds the ``pclk`` flops, chains 0 to 6 the
       ``clk`` flops.

Pixel stream
------------

A beat is taken on every rising edge of ``clk`` at which ``s_axis_pix_tvalid``
is high and the core is out of reset. A frame begins with the beat that carries
``tuser``, which is beat 0 of line 0. Each line ends with the beat that carries
``tlast``. A line has at most 128 beats (1,024 pixels), and the lines of a
frame must all have one length, apart from a line cut short by a ``tuser``.
Only the placement line's length decides which sites are fill sites, so a site
whose window reaches past the end of a shorter line of its frame has an
unspecified value. Beats that arrive before
the first ``tuser`` after a core reset, or while the core is disabled, are
ignored.

The block expects a regular stream and counts three framing errors:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Error
     - What the block does
   * - ``tuser`` in mid-line
     - The line in progress ends before this beat, the frame ends early (see
       below), and this beat is beat 0 of a new frame.
   * - Line longer than 128 beats
     - Beats from the 129th up to and including the ``tlast`` beat are ignored.
       The line ends with its ``tlast``. A ``tuser`` among the ignored beats
       still starts a frame, and also counts as a ``tuser`` in mid-line.
   * - Frame ended early
     - A ``tuser`` arrives before the frame's last site row has been placed.
       Rows not yet begun are skipped, and the frame is closed as described
       under `Frames and site rows`_.

A ``tuser`` in mid-line that also ends a frame early counts as one error. A beat
with both ``tuser`` and ``tlast`` is a frame whose line 0 has one beat, which is
not an error. An error that comes after the frame's last row has been placed
counts in ``FRAMING_ERRORS`` only, and in no frame-end beat.

The block relies on the stream giving it time to finish each row. From the
last beat of a row's placement line to the first beat of the next row's
placement line there must be at least ``ceil(S / LANES) + 4`` cycles, and from
the last row's placement line to line ``ROW_FIRST + 2`` of the next frame at
least ``2 * ceil(S / LANES) + 16`` cycles and at least ``ceil(S / LANES) + 23``
cycles. For a frame that ends early, the gap counts from the later of its last
begun row's placement line and the ``tuser`` that ends it, because its flush
row cannot start before that ``tuser``. Lines of ``B`` beats sent without gaps
give ``(ROW_PITCH - 1) * B + 1`` cycles between rows and
``(ROW_FIRST + 2) * B + 1`` cycles to the next frame.
With ``C = ceil(S / LANES)``, they therefore meet the rule when

.. code-block:: text

   (ROW_PITCH - 1) * B + 1  >=  C + 4
   (ROW_FIRST + 2) * B + 1  >=  max(2 * C + 16, C + 23)

At the smallest commit values (``ROW_PITCH`` 3, ``ROW_FIRST`` 2) and three
lanes, 384 sites need lines of at least 66 beats for the first and 68 for the
second, and 192 sites need 34 and 36. Gaps between beats only add cycles.
Where a stream breaks this rule, the values and
classes of the affected sites are not specified, but every row still yields
its sites in order and the frame still ends with its frame-end beat. Frames
that come closer than the frame gap wait to be closed, up to eight of them.
The block also closes frames no faster than their frame-end beats can follow
one another (`Frames and site rows`_), so frames that start closer than that
wait too, even where no row was begun. A frame beyond the eight is lost
whole, with no records, no frame-end beat and no frame number, and
``DROPPED_FRAMES`` does not count it. A lost frame counts no error for its early end, but a ``tuser`` in
mid-line or a line longer than 128 beats in it still counts in
``FRAMING_ERRORS``.

Frames and site rows
--------------------

Site row ``r`` (0 to ``ROWS - 1``) lies on line ``y = ROW_FIRST + r *
ROW_PITCH``. Its sites are placed while line ``y + 2`` arrives, because their
5 x 5 windows cover lines ``y - 2`` to ``y + 2``. Every row has exactly ``S``
sites, numbered ``n = 0`` to ``S - 1``, and site ``n`` is handled by lane
``n mod LANES``.

Site 0 lies at ``X(0) = ORIGIN``, and each later site one step on:

.. code-block:: text

   X(n)    = X(n-1) + step(n)
   step(n) = PITCH + c(n-24)                 if c(n-24) is 0 or +GAIN
             max(PITCH - GAIN, MIN_STEP)     if c(n-24) is -GAIN and the step is limited
             max(PITCH - GAIN, FLOOR)        if c(n-24) is -GAIN otherwise
   c(m)    = +GAIN if the +1 score won at site m, -GAIN if the -1 score won,
             0 if the centre won or tied, and 0 for m < 0 and for fill sites

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Constant
     - Meaning
     - One lane
     - Two lanes
     - Three lanes
   * - ``MIN_STEP``
     - 8.0 / ``LANES``, rounded up
     - 8.0 (``0x0200``)
     - 4.0 (``0x0100``)
     - 171/64 (``0x00AB``)
   * - ``FLOOR``
     - 8.0 / (``LANES`` + 1), rounded up
     - 4.0 (``0x0100``)
     - 171/64 (``0x00AB``)
     - 2.0 (``0x0080``)

The correction queue starts empty in each row, so the first 24 sites of a row
are uncorrected and the last 24 corrections are dropped.

Positions are 11.6 numbers, exact sums of the 10.6 fields. Placement looks at
most ``LANES`` sites past the last site placed, so no position that decides
placement reaches 1,240 pixels (a placed site lies below 1,021.0, and three
steps of at most 72.0 and the 3-pixel offset come on top), and none wraps. A site past the line end is a
fill site, never a site placed again from the start of the line.

The site's pixel column is the integer part ``x(n) = X(n) >> 6``, and its due
beat is beat ``(x(n) + 3) >> 3`` of line ``y + 2``, the beat that holds pixel
``x + 3``. Placement starts on the line's first beat and goes cycle by cycle.
In each cycle the block places, in order, the row's next sites whose due beat
has arrived in that cycle or earlier, at most ``LANES`` of them. A site is
normally placed in the cycle of its due beat. Steps shorter than ``8 /
LANES`` pixels can make more sites due on one beat than a cycle takes, and the
rest are then placed one cycle late. A cycle in which sites are placed is a
placing cycle. Sites are waiting after a placing cycle when ``LANES`` sites
were placed in it and the next site's due beat had arrived as well. Placement
lags in it when the due beats of all the next ``LANES`` sites had arrived, so
that a whole cycle's worth of sites is waiting. A cycle without a beat (``tvalid``
low, or a beat past the 128th of a line) places only sites that are waiting.

The step to site ``n`` is chosen in the placing cycle before the one that
places site ``n - LANES``, and it is limited when placement lagged in that
cycle. Where site ``n - LANES`` is placed in the row's first placing cycle, the
step is ``PITCH`` (``n`` is then below 24). With these rules no site is ever
placed more than one cycle after its due beat, so no pixel of its window has
left the block.

For example, at three lanes, pitch 171/64 and gain 1/2, a run of -1 peaks
makes steps of 139/64 pixels, so some words hold four due sites. The fourth is
placed a cycle late, with the sites of the next beat, and each such word adds
one site to those waiting. Once three sites wait after a placing cycle, the
steps chosen in it are limited to ``MIN_STEP``, and the backlog can grow no
further. Depending on the origin's phase in the word, a row then takes 5.5 to
9.5 pixels of -1 corrections before the first step is limited, and 5.625 to
8.625 pixels at gain 1/8 (reference model, every phase in 1/64 pixel steps). At pitches of ``MIN_STEP`` plus the gain or more, no step is
ever limited.

A site whose due beat is not among the line's first 128 beats up to its
``tlast`` (its window would pass the line end) is a fill site. The row's fill
sites are issued ``LANES`` per cycle from the cycle after the line's ``tlast``
beat. When sites are still waiting after the cycle of the ``tlast`` beat, they
are placed in that next cycle, and fill sites take the rest of its ``LANES``
slots. For a line of more than 128 beats, the cycles of the ignored beats are
cycles without a beat, and fill sites start after the ignored ``tlast`` beat.
A ``tuser`` in mid-line ends the line in the cycle of its beat, which places no
site of the old line. Sites still waiting then become fill sites, unless a
cycle without a beat came before the ``tuser`` and placed them. A fill site has
no pixels, its value is invalid, and it makes no correction.

After the last row has been placed, the block issues one more row of ``S`` fill
sites (the flush row), which lets the last row be classified like any other,
and then closes the frame with a frame-end beat. The same happens when a frame
ends early, after the last row that was begun. A frame in which no row was
begun ends with the frame-end beat alone.

A row ends with the cycle of its placement line's ``tlast`` beat, or with its
last fill site after it. The flush row's fill sites are issued ``LANES`` per
cycle from the second cycle after the last row ends, or from the third where
the row's last cycle issued one of its sites. When a frame ends early, they
start no sooner than the second cycle after the ``tuser`` that ends it.
The frame-end beat is made two cycles after the last row's last
classification, and at least 16 cycles after the previous frame-end beat.

Site values
-----------

The window of site ``n`` holds pixels ``p[i][k]`` of line ``y - 2 + i`` and
column ``x - 3 + k``, for ``i = 0..4`` and ``k = 0..6``. Tap ``t = 5*i + j``
(``i, j = 0..4``) of the template is +1 where bit ``t`` of ``TEMPLATE_POS`` is
set, -1 where bit ``t`` of ``TEMPLATE_NEG`` is set, and 0 elsewhere. The
correlator scores the three offsets ``d = -1, 0, +1``:

.. code-block:: text

   score(d) = sum over i, j of template(t) * p[i][j + 1 + d]

The peak offset ``d*`` is +1 when ``score(+1)`` is greater than both other
scores, -1 when ``score(-1)`` is greater than both others, and 0 otherwise, so
any tie leaves the centre. The site's footprint value is the exact sum of the
pixels that ``MASK`` selects at the peak:

.. code-block:: text

   value = sum over i, j with bit t of MASK set of p[i][j + 1 + d*]

A value is at most 25 x 255 = 6375. A fill site's value is invalid.

Classification
--------------

Site ``(r, c)`` is classified once row ``r + 1`` has reached column ``c + 1``.
Its ten reference values are the eight lattice neighbors ``(r + a, c + b)`` for
``a, b`` in -1, 0, +1 (without the site itself), and the two sisters
``(r - R, c)`` and ``(r - 2R, c)``, where ``R`` is ``REPEAT``. A reference is
invalid where its site does not exist in the frame (row below 0, the flush row,
column -1 or ``S``) or is a fill site.

A site is unclassified if its own value or any reference is invalid, or if
its own value is zero (`Zero sites`_). So the first and last site of every
row, the first and last row, and every row below ``2R`` are always
unclassified. Otherwise the references are sorted in
ascending order, ``v3``, ``v5`` and ``v8`` are the 3rd, 5th and 8th smallest,
and:

.. code-block:: text

   m     = (K * (v8 - v3)) >> 2
   lower = max(v5 - m - OFFSET, 0)
   upper = min(v5 + m + OFFSET, 65535)

The site is an open if its value is below ``lower``, a short if it is above
``upper``, and normal otherwise.

Classification runs in column order. Site ``(r, c)`` for ``c < S - 1`` is
classified in the cycle that follows from the placement of ``(r + 1, c + 1)``,
so the sites whose right-hand lower neighbors were placed in one cycle are
classified in one cycle. The last site ``(r, S - 1)`` is classified one cycle
after ``(r + 1, S - 1)``. Fill sites are issued ``LANES`` per cycle in order,
starting in a cycle of their own, or in the cycle of the sites placed late
after a line's ``tlast`` beat.

Zero sites
~~~~~~~~~~

The inspector blanks the beam between array fields, and the digitizer sends
gray level 0 while it is blanked. A site read in a blank has a footprint value
of zero, and from release 1.3 we leave every site of value zero unclassified
(class 3), whatever its references. This is an exception to the band test
alone that the block's requirements give for the classifier. Such a site is
neither an open nor a short, so it writes no record beat of its own unless
``REPORT_ALL`` is set, and it counts neither in the frame-end beat nor in
``OPENS`` and ``SHORTS``. Its record value stays 0, not ``0x1FFF``, so the
aggregator can tell it from an invalid site. Note that the block cannot tell a
blank from a live site whose selected pixels all read 0, so such a site, the
darkest possible open, is not reported either. A zero site that also has an
invalid reference is unclassified on both counts, with the same record.

A zero site stays a valid reference of every site that uses it, as a lattice
neighbor or as a sister. A zero sorts first and never raises ``v3``, ``v5`` or
``v8``. One zero in place of a reference of value ``x`` lowers ``v3`` to the
2nd smallest value if ``x >= v3``, ``v5`` to the 4th smallest if
``x >= v5``, and ``v8`` to the 7th smallest if ``x >= v8``, and leaves each
alone otherwise. Where only ``v3`` falls, the band widens about the same
centre, and the live site can only lose a flag. Where ``v5`` or ``v8`` falls
too, the band can move, widen or narrow, so a live site next to a blank can
also become an open or a short that it would not have been with a live
reference in the zero's place. With ``K`` below 4 a single zero can even turn
an open into a short. Three or more zeros among the ten make ``v3`` zero, so
``m = (K * v8) >> 2``, and eight or more make the band 0 to ``OFFSET``. The
aggregator should weigh flags within one row or column of a blank, and ``R``
and ``2R`` rows after one, with that in mind.

A site only partly in a blank, with some of its selected pixels at 0 and the
rest live, has a value above zero and is classified like any other, so blank
edges can still give opens.

The table gives the outcomes at ``K`` = 4 and ``OFFSET`` = 64, the reset
values, with ``R`` of 2 or more and every other reference and site at 1000
unless stated. "Beat" is the record beat with ``REPORT_ALL`` clear.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - One zero site among live ones
     - The zero site is class 3 with value 0 and writes no beat (release 1.2
       made it an open, since ``lower`` = 936). Each site that has it as a
       reference still sorts nine values of 1000 above it, so ``v3``, ``v5``
       and ``v8`` stay 1000 and nothing else changes.
   * - A whole row ``r`` of zero sites
     - Every site of the row is class 3 with value 0, and the row writes no
       beat. The sites of rows ``r - 1`` and ``r + 1`` have three zero
       references each, so ``v3`` = 0, ``m`` = 1000, ``lower`` = 0 and
       ``upper`` = 2064: none of them can be an open, and only a value above
       2064 is a short. Rows ``r + R`` and ``r + 2R`` have one zero sister
       each and are unchanged. At ``R`` = 1, row ``r + 1`` is also row
       ``r + R`` and has four zero references, with the same band.
   * - A zero reference of a live site that is an open or a short
     - A live site of 500 is an open and one of 2000 a short, with or without
       one zero among its references. With three zero references (a blank
       row beside it) both are normal.
   * - A zero reference that makes a live site a short
     - References 50, 60, 70, ..., 140 give ``v3`` = 70, ``v5`` = 90,
       ``v8`` = 120 and ``upper`` = 204, so a site of 200 is normal. With the
       140 replaced by a zero, ``v3`` = 60, ``v5`` = 80, ``v8`` = 110 and
       ``upper`` = 194, and the site is a short.
   * - A zero reference that makes a live site an open
     - Seven references of 100 and three of 300 give ``m`` = 200 and
       ``lower`` = 0, so a site of 20 is normal. With one 300 replaced by a
       zero, ``v8`` = 100, ``m`` = 0 and ``lower`` = 36, and the site is an
       open.
   * - Eight or more zero references (a live row between blank rows whose
       sisters are blank too)
     - ``v3`` = ``v5`` = ``v8`` = 0 and the band is 0 to 64, so every live
       site above 64 is a short.
   * - A zero site with an invalid reference (first or last site of a row,
       a row below ``2R``)
     - Class 3 with value 0, as in release 1.2, and no beat of its own.
   * - ``MASK`` = 0, so that every value is zero
     - Every site is class 3 with value 0, and fill sites keep ``0x1FFF``.
       The frame writes only its frame-end beat, with zero opens and shorts
       (release 1.2 found every site with valid references normal, since
       ``upper`` = 64).
   * - A frame whose only flagged sites in release 1.2 were zero sites
     - With ``REPORT_ALL`` clear, the frame writes only its frame-end beat,
       with zero opens and shorts, and ``OPENS`` and ``SHORTS`` then read 0.
       With ``REPORT_ALL`` set, every classification cycle writes its beat as
       usual, the zero sites in it with class 3 and value 0, and the
       frame-end beat still counts zero opens and shorts.
   * - A zero site in a beat with a live open
     - The open writes the beat. The zero site keeps its slot in the beat
       (its column minus the beat's first column, so site 0, 1 or 2 in a
       beat of three sites and site 0 or 1 in a beat of two) with class 3
       and value 0, and the frame counts one open. A beat of one site cannot
       hold both.

Record beats
------------

A record beat carries the sites of one row that were classified in one cycle,
in column order, at most ``LANES`` of them. It is written when any of its sites
is an open or a short, and for every classification cycle when ``REPORT_ALL``
is set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:55
     - Row ``r`` (0 to 511)
   * - 54:46
     - Column of the first site in the beat (0 to 383)
   * - 45
     - Zero
   * - 44:30
     - Site 2: class in 44:43, value in 42:30 (zero when absent)
   * - 29:15
     - Site 1: class in 29:28, value in 27:15 (zero when absent)
   * - 14:0
     - Site 0: class in 14:13, value in 12:0

The class is 0 for normal, 1 for open, 2 for short and 3 for unclassified. The
value is the site's footprint value, or ``0x1FFF`` when it is invalid. A beat
whose sites are all normal or unclassified is written only when
``REPORT_ALL`` is set.

The beat has no field for the number of its sites. A beat holds one to
``LANES`` sites in slots 0 upward, and an absent slot reads class 0 with value
0. No present site reads so, because a site of value 0 is class 3
(`Zero sites`_), so the number of sites is one more than the highest slot
that is not all zero. Release 3.0's beats had the number in 46:45 and the
column in 54:47, and ``ID``'s version tells the two formats apart.
``tlast`` is low.

A frame-end beat follows the frame's last record beat, with ``tlast`` high:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:56
     - Record beats of the frame that the FIFO dropped, saturating at 255
       (`Dropped records by frame`_)
   * - 55:48
     - Framing errors counted during the frame, saturating at 255
   * - 47:32
     - Shorts in the frame, saturating at 65535
   * - 31:16
     - Opens in the frame, saturating at 65535
   * - 15:0
     - Frame number: 0 for the first frame after a core reset, then one more
       for each frame, wrapping

Only frames that start while the core is enabled are processed, numbered and
closed. The latency from the pixel beat that holds the last neighbor of a site
(the due beat of ``(r + 1, c + 1)``, or of ``(r + 1, S - 1)`` for the last
site) to the record beat at the port is fixed while ``m_axis_rec_tready`` is
high, one cycle longer when that neighbor was placed a cycle late, and at most
24 cycles. At most one beat is made per cycle, so beats never
queue while ``tready`` is high.

Record FIFO and overflow
------------------------

Beats wait in a 16-entry FIFO in front of the output register. While
``m_axis_rec_tready`` is low the FIFO fills, and:

* A record beat that finds the FIFO full, or a frame-end beat waiting, is
  dropped and counted in ``DROPPED_RECORDS``.
* A frame-end beat that finds the FIFO full waits in a holding register and
  enters the FIFO at the first free entry, ahead of any later beat. Record
  beats that arrive while it waits are dropped.
* A frame-end beat that arrives while another one is still waiting is dropped
  together with its frame, whose record beats were all dropped while it ran,
  and is counted in ``DROPPED_FRAMES``.

Each beat is judged on the FIFO as it stands at the start of its cycle. An
entry that a beat leaves in the same cycle is free only from the next cycle,
so a beat that finds 16 entries held is dropped even when one of them leaves
then. A waiting frame-end beat moves into the FIFO in the first cycle that
starts with a free entry, and a beat that arrives in that cycle still finds it
waiting. With ``m_axis_rec_tready`` low, the output register and the 16 entries
take 17 beats, and the next record beat is dropped.

So overflow can lose site records and whole frames, but every packet on
``m_axis_rec`` ends with its own frame-end beat, and frame numbers show any
frame that the FIFO dropped.

Dropped records by frame
~~~~~~~~~~~~~~~~~~~~~~~~

Bits 63:56 of a frame-end beat give the number of that frame's record beats
that the FIFO dropped, saturating at 255. A record beat belongs to the frame
whose frame-end beat is the next beat to arrive at the FIFO's input after it,
which is the frame whose rows it carries, since beats arrive in the order they
are made. The count is taken at the FIFO's input: it starts at zero at the
core reset, goes up by one for each record beat dropped, and the next
frame-end beat to arrive takes it and starts it again at zero, whether that beat enters the
FIFO, waits in the holding register or is dropped. What happens to the beat
after it arrives does not change its field. Where none of a frame's record
beats is dropped, its field is zero, as in release 1.0. Every dropped record
beat is still counted in ``DROPPED_RECORDS`` too.

The status snapshot of a frame (`Status`_) is taken in the cycle in which its
frame-end beat arrives at the FIFO's input, so its ``DROPPED_RECORDS``
includes every drop that the field counts. A frame that the FIFO drops whole
still updates the status registers, with its own number in ``FRAME``; its snapshot is taken before its own drop is counted in
``DROPPED_FRAMES``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A record beat dropped while the previous frame's end beat waits in the
       holding register
     - It is a beat of the next frame, and counts toward that frame's end
       beat. The waiting beat took its own count when it arrived, and holds
       only the drops of its own frame.
   * - A frame dropped whole (counted in ``DROPPED_FRAMES``)
     - Its record beats were all dropped, and its frame-end beat is lost
       with their count, which shows only in ``DROPPED_RECORDS``. The count
       starts again at zero when the lost frame-end beat arrives, so the next
       frame-end beat at the port carries only the drops of its own frame; the
       gap in frame numbers shows the lost frame.
   * - A frame whose record beats were all dropped, and whose frame-end beat
       waits in the holding register or enters the FIFO
     - Its frame-end beat carries the number of all its record beats, or 255
       if that is more.
   * - More than 255 record beats of one frame dropped
     - The count stays at 255 until the frame-end beat arrives, and the field
       reads 255, which stands for 255 or more. ``DROPPED_RECORDS`` goes on
       counting.
   * - ``rst_n`` low in mid-frame
     - The count clears with the FIFO. Every beat not yet taken at the port
       (in the FIFO, the holding register or the output register) and the rest
       of the frame in flight are lost without being counted as dropped
       (`Resets`_), so their drops show nowhere. The first frame after the
       reset, numbered 0, carries only the drops made after the reset.
   * - ``m_axis_rec_tready`` low across a frame end
     - The frame-end beat takes the count when it arrives at the FIFO's input,
       not when it leaves the port. Record beats of the next frame that are
       dropped while it waits in the FIFO, the holding register or the output
       register count toward the next frame. A beat in the output register keeps its
       data until it is taken.

Registers
---------

Registers are 32 bits wide at word addresses (``paddr[1:0]`` is ignored).
Every transfer completes with ``pready`` high in its access phase, without
wait states. Unused bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x4C560403``
     - 31:16 ``0x4C56``, 15:8 version 4 (3 in releases 1.3 to 3.0, 2 in
       releases 1.1 and 1.2, 1 in release 1.0), 7:0 ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``, 1 ``REPORT_ALL``
   * - 0x008
     - ``COMMIT``
     - RW
     - 0
     - Write 1 to bit 0 to commit. Reads: 0 commit pending, 1 last commit
       refused
   * - 0x010
     - ``ORIGIN``
     - RW
     - ``0x00C0``
     - 15:0 position of site 0, 10.6
   * - 0x014
     - ``PITCH``
     - RW
     - ``0x0200``
     - 15:0 lattice pitch along the line, 10.6
   * - 0x018
     - ``GAIN``
     - RW
     - ``0x0008``
     - 15:0 correction per site, 10.6
   * - 0x01C
     - ``SITES``
     - RW
     - 64
     - 8:0 sites per row ``S``
   * - 0x020
     - ``ROWS``
     - RW
     - 16
     - 9:0 site rows per frame
   * - 0x024
     - ``ROW_FIRST``
     - RW
     - 2
     - 7:0 line of row 0
   * - 0x028
     - ``ROW_PITCH``
     - RW
     - 8
     - 7:0 lines from one row to the next
   * - 0x02C
     - ``REPEAT``
     - RW
     - 4
     - 4:0 array repeat ``R`` in rows
   * - 0x030
     - ``K``
     - RW
     - 4
     - 3:0 spread factor
   * - 0x034
     - ``OFFSET``
     - RW
     - ``0x0040``
     - 15:0 threshold offset
   * - 0x038
     - ``TEMPLATE_POS``
     - RW
     - 0
     - 24:0 taps of weight +1
   * - 0x03C
     - ``TEMPLATE_NEG``
     - RW
     - 0
     - 24:0 taps of weight -1
   * - 0x040
     - ``MASK``
     - RW
     - ``0x000739C0``
     - 24:0 footprint taps (the centre 3 x 3 at reset)
   * - 0x080
     - ``FRAME``
     - RO
     - 0
     - 15:0 number of the last closed frame
   * - 0x084
     - ``OPENS``
     - RO
     - 0
     - 15:0 opens in that frame, saturating as in the frame-end beat
   * - 0x088
     - ``SHORTS``
     - RO
     - 0
     - 15:0 shorts in that frame, saturating as in the frame-end beat
   * - 0x08C
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - 15:0 framing errors since the core reset, saturating
   * - 0x090
     - ``DROPPED_RECORDS``
     - RO
     - 0
     - 15:0 record beats dropped since the core reset, saturating
   * - 0x094
     - ``DROPPED_FRAMES``
     - RO
     - 0
     - 15:0 frames dropped since the core reset, saturating

A write to ``ID``, to a status register (0x080 to 0x094) or to an unused
address completes with ``pslverr`` high and changes nothing. A read of an
unused address returns zero without error. ``pslverr`` is low on every other
transfer unless stated below.

Committing a configuration
--------------------------

Software writes ``CTRL`` and the registers from 0x010 to 0x040, then writes 1
to ``COMMIT``. The commit copies them into a committed set, which no reset
clears, and raises a request to the core. ``COMMIT`` bit 0 reads 1 from that
write until the core has taken the set and the handshake has returned, and
returns to 0 within 12 ``pclk`` cycles after the take.

A commit is refused, with ``pslverr`` high, ``COMMIT`` bit 1 set and nothing
changed, if the registers break any of these rules:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Rule
   * - ``PITCH``
     - ``MIN_STEP <= PITCH <= 64.0``
   * - ``GAIN``
     - ``GAIN <= 8.0``
   * - ``ORIGIN``
     - ``3.0 <= ORIGIN < 1021.0``, so that site 0's window lies in the line
   * - ``SITES``
     - ``1 <= S <= 256`` at one or two lanes, ``S <= 384`` at three
   * - ``ROWS``
     - ``1 <= ROWS <= 512``
   * - ``ROW_FIRST``
     - ``ROW_FIRST >= 2``
   * - ``ROW_PITCH``
     - ``ROW_PITCH >= 3``
   * - ``REPEAT``
     - ``1 <= R <= 16`` and ``2 * R * ceil(S / 32) <= 256`` (the history
       holds ``2R`` rows of ``ceil(S / 32)`` words in each bank), so ``R``
       reaches 16 at 256 sites and 10 at 384
   * - ``TEMPLATE_POS``, ``TEMPLATE_NEG``
     - No tap set in both

A successful commit clears ``COMMIT`` bit 1. While a commit is pending, a write
to ``CTRL``, to 0x010 to 0x040 or to ``COMMIT`` is refused with ``pslverr``
and changes nothing. Reads are always allowed.

The core takes the committed set when the frame that found it waiting
begins: at its frame start or, while an earlier frame is still in flight, as
that frame closes after its flush row. While the core is disabled it takes the
set at once. Sites already in the pipeline keep the settings of their own frame,
because each stage loads its fields only when the frame-start marker that
follows the old frame's last site reaches it. A frame therefore runs entirely
on one configuration.

A commit whose ``COMMIT`` write completes before the ``clk`` edge that samples
a ``tuser`` is taken at that frame start, and one that completes after it waits
for the next frame start. Within about one ``clk`` cycle of that edge either
can happen.

Status
------

When a frame-end beat is formed, the core copies the frame number, the frame's
opens and shorts, and the three error totals into a snapshot that no reset
clears, and sends it to the APB side with a four-phase handshake. The APB side
updates ``FRAME`` to ``DROPPED_FRAMES`` together, on one ``pclk`` edge, so a
read always returns a value from a single snapshot. The registers show a
snapshot within four ``pclk`` cycles after its frame-end beat is made, and the
crossing ends within eight. A frame that ends while the previous snapshot is
still crossing is skipped by the registers. So is a frame that ends in the
first 64 ``clk`` cycles after ``rst_n`` rises, because the core takes no
snapshot then. An APB reset that comes before the registers show a snapshot
runs its crossing again once the reset ends. A status read that meets an
update returns either the old or the new value of that register.

Resets
------

Each reset pin is synchronized to its own clock and asserts its domain's
synchronous reset within three cycles. The two domains reset independently.
The core takes pixel beats from the third rising edge of ``clk`` that samples
``rst_n`` high.

At power-up, registers without a reset hold arbitrary values, and a domain's
reset acts only on edges of its own clock. ``rst_n`` must therefore stay low
until ``presetn`` has been low for four ``pclk`` cycles, so that the core leaves
reset only once the APB side has cleared its commit request. Released sooner,
the core can take a request, and a committed set, that are only the APB side's
power-up state, and then run enabled on them; a commit by software then waits
for a frame start. After power-up the two resets are independent.

``rst_n`` resets the core alone. The pipeline, the FIFO, the holding
register, the output register and the counters clear, ``m_axis_rec_tvalid``
falls, the frame number restarts at 0, pixel beats are ignored until the next
``tuser``, and the core is
disabled until it takes a commit. A commit still pending from the APB side is
then taken as usual, at once, because the core is disabled. The APB registers,
the committed set and the status registers keep their values.

``presetn`` resets the APB side alone. The registers at 0x004 to 0x040, the
``COMMIT`` bits and the status registers return to their reset values. The
committed set is kept, and the core keeps its configuration and keeps running.
If ``presetn`` drops a pending commit, the core runs on either the old or the
committed configuration, never on a mixture or on reset values, because it
reads only the committed set.

No port accepts a transfer while the logic behind it is in reset: pixel beats
are ignored, ``m_axis_rec_tvalid`` is low, and ``pready`` is low while the APB
side is in reset. An access in the first cycle after a reset ends is served
normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Configuration write while a commit is pending
     - Refused with ``pslverr``; the register keeps its value.
   * - Commit whose rules fail
     - Refused with ``pslverr``; ``COMMIT`` bit 1 set; committed set unchanged.
   * - Status read during a snapshot update
     - Each register returns either its old or its new value; the six update
       on one edge.
   * - FIFO full when a beat arrives
     - As in `Record FIFO and overflow`_, and the drop counts toward its frame
       as in `Dropped records by frame`_.
   * - A beat arrives in the cycle in which an entry leaves, or in which a
       waiting frame-end beat moves into the FIFO
     - The beat is judged as if the entry were still held, or the frame-end
       beat still waiting (`Record FIFO and overflow`_).
   * - Row buffer read and write of one word
     - Never on one edge: a word is read for a row before it is rewritten. The
       read returns the stored rows, the write then stores the newer ones.
   * - History read and write of one word
     - The single-port history reads the word of row ``r - 2R`` before row
       ``r`` overwrites it, in different cycles.
   * - Line buffer read and write
     - A beat reads its column of the four stored lines, and the live word is
       written one cycle later, so a read and a write of one address never
       meet on one edge in a line of two or more beats. For a line of one
       beat the next line's read of that column returns the new word.
   * - ``tuser`` in mid-line, a line longer than 128 beats, a frame ended early
     - As in `Pixel stream`_.
   * - ``tlast`` and ``tuser`` on one beat
     - A frame whose line 0 has one beat; not an error.
   * - ``COMMIT`` write completing near the ``clk`` edge that samples a
       ``tuser``
     - Taken at that frame start if the write completes before the edge, and
       at the next one if after (`Committing a configuration`_).
   * - Commit taken at a frame start while the previous frame is in flight
     - The previous frame's sites keep its settings; the new frame uses the
       new ones from its first site.
   * - ``rst_n`` while ``COMMIT`` bit 0 reads 1, at any point of the
       handshake
     - The core takes the committed set at once after its reset, and
       ``COMMIT`` bit 0 returns to 0 within 16 ``pclk`` cycles after
       ``rst_n`` rises. A reset that starts less than three ``pclk`` cycles
       before bit 0 would fall can instead leave the core disabled with no
       commit pending.
   * - ``presetn`` while the core acknowledges a commit, and a ``COMMIT``
       write in the first cycle after it
     - The first commit is dropped as in `Resets`_. The write is accepted,
       and ``COMMIT`` bit 0 reads 1 until a frame start takes the new set.
