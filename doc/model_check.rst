Metadata cache model check
==========================

The fill, write-back and flush protocol of ``meta_cache`` is checked in Murphi
before its RTL is written. The model is ``model/meta_cache.m``. ``make model``
translates it with Rumur, compiles the checker with ``cc -O2 -mcx16`` and runs
it with four threads, with all output under ``build/model/``. The target is not
part of CI.

What is modelled
----------------

The model holds one destination metadata sector at the smallest size at which
requests collide. Every message between the cache, the walker, ``write_ctrl``
and memory is a variable that is undefined while idle, and a rule that receives
a message in a state that does not expect it stops the check with an error.

.. list-table::
   :header-rows: 1

   * - Part
     - In the model
     - In the design
   * - Sector
     - 2 lines of 2 codes, codes 0 or 1, renamed at each descriptor start
     - 4 lines of 16 codes, codes 0 to 15
   * - Cache
     - 2 ways, both lines in one set
     - 4 ways, 256 sets
   * - Epoch
     - 1 bit, so every second descriptor wraps
     - 3 bits
   * - Fill (ARID 8)
     - at most one AR and R in flight
     - one beat per sector
   * - Write-back (AWID 1)
     - at most one AW with W, then B
     - one beat, 8 strobe bytes per dirty line
   * - Replacement
     - any unpinned line may be replaced at any time
     - replacement by another line of the set
   * - Walk
     - raster order, or backward from the last tile
     - raster order, or reverse raster order when the boxes can share a tile
   * - Overlapping source
     - one surface, up to 2 tiles above or below the destination
     - one surface, any offset at which the boxes share a tile

Both lines share one set in the model so that a fill that installs a line
already present would make a second copy. Replacement by lines of other sectors
is not modelled line by line. Instead a line that is not pinned can be dropped
in any state, which covers every pattern of set pressure.

Each descriptor picks a box at random, and each of the four tiles is in the
destination box or not. Its source is of one of two kinds.

- A source elsewhere stands for another surface, or for a box on the same
  surface that shares no tile with the destination box. Each line that the
  box does not cover completely may hold source tiles, the walker may look up
  such a line at any time during the walk, and the tiles are issued in raster
  order.
- An overlapping source lies on the same surface, with the source of every tile
  the same number of tiles away (0, 1 or 2, below or above). Both boxes have
  the surface's pitch, so raster order is address order and the model lays the
  tiles of the sector out in address order without rows. The walk visits each
  box position, a destination tile with its source tile, in raster order, or
  backward from the last position when the source lies below, as the tile
  walker does when the boxes can share a tile. Positions outside the sector
  whose source tiles lie inside it are either all in the box or all out.

At each position the walker looks up the source line when it differs from the
one it holds, then the destination line when it differs from the one it holds,
and then issues the tile. A destination line is looked up with no fill when the
box covers the whole line, and a backward walk enters such a line at its last
slot. The walker may prefetch a line at any time during the walk. With one
sector in the model, a prefetch toward the next sector and one toward the
sector before are the same rule. When no destination tile is left, the walker
leaves the sector and flushes. Each issued tile comes back from
``write_ctrl`` in any order, either with any code or dropped. Memory serves the
fill and the write-back in either order, and any R or B may carry an error
response. The walk can be aborted at any time, and between descriptors other
engines write any code in memory.

Codes are compared only for equality, and only with codes of the same tile. At
each descriptor start the two values of every tile whose code in memory is 1
are therefore swapped, in memory and in every cached copy, so that memory reads
0. This merges states that differ only by such a renaming and leaves no
behaviour out. A clean line that has fallen behind memory still holds a code
that differs from memory after the swap.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - No line has two copies of the current epoch. A replaced line is never
       dirty. A dirty line is always pinned. No line of an earlier epoch is
       dirty, including at the tag sweep.
   * - Data
     - Every code returned by a lookup equals memory's code, or the code that
       this descriptor wrote for that tile. A source lookup of an overlapping
       copy returns, for every source tile that the walk has still to reach,
       its code at descriptor start. When a descriptor ends, every code it did
       not write equals its value at the start, and every code it wrote is in
       memory unless META_ERROR is set.
   * - Order
     - A fill is never served by memory while a write-back that was issued
       before it is still unapplied. In an overlapping copy, no code update of
       a source tile arrives before the walk has passed that tile's source
       position.
   * - Messages
     - A code update finds its line present and pinned, the count never
       underflows, R and B arrive only for an issued AR and AW, and a lookup
       never hits a line with unset codes.
   * - Deadlock
     - Rumur's stuttering deadlock check, and a liveness property that from
       every reachable state a state between descriptors can be reached.

The liveness property is Rumur's, which proves that completion stays
reachable. It does not prove completion under a fairness assumption.

Rules for the specification
---------------------------

The following rules were needed for the checks to pass, and the specification
of ``meta_cache`` must state each of them. Rules 11 and 12 bind the tile
walker.

1. A destination line is pinned from its lookup or no-fill allocation until
   its sector is written back, or until the walk has left the sector with a
   count of zero when the line holds no written code. Pinning only while the
   sector's count is nonzero is not enough.
2. A fill never overwrites a code that is already set. A line that is absent
   is installed whole, and a line that is present gets only its unset codes.
   The completion of a no-fill line from memory is the same fill.
3. Each sector has at most one fill and one write-back in flight. A fill is not
   issued while a write-back of its sector is in flight (from AW until B), and
   a write-back is not issued while a fill of its sector is in flight.
4. A prefetch that finds its sector busy with a fill or a write-back is
   dropped, not held, so it never blocks the lookup port.
5. A sector is written back when the walk has left it, its count is zero and
   every dirty line has all codes set. The lines become clean when AW is
   issued and may then be replaced, because rule 3 holds any refill until B.
6. After a fill with an error response, the cache issues no further fill in
   that descriptor, and every lookup that misses fails. A dirty line that still
   has unset codes is then invalidated without a write-back, because its
   strobes would overwrite the unset codes in memory. Its written codes are
   lost and the descriptor ends with META_ERROR.
7. A destination line that is released with unset codes and no written code is
   invalidated.
8. After a write-back with an error response, memory keeps the old codes of
   that sector. Lookups later in the same descriptor may return either the old
   or the new code, and the descriptor ends with META_ERROR.
9. When the epoch wraps, the tag sweep must run before the next descriptor's
   first lookup. Without it, a clean line from the descriptor that last used the
   same epoch value hits after another engine has changed the code.
10. A descriptor ends only when the walk has flushed, the count is zero, no
    lookup, fill or write-back is in flight, and no line is dirty or pinned.
    An aborted descriptor drains by the same rules and reports no completion.
11. When the boxes of a descriptor can share a tile, its tiles are walked in
    the order that reaches the source position of every tile before the tile's own
    position. On one surface this is reverse raster order for a destination
    above its source, and raster order otherwise. A source line is then looked
    up at or before the first destination tile of that line, so a source
    lookup never meets a line allocated without fill and never returns a code
    that the same descriptor wrote.
12. At one position the source line is looked up before the destination
    line, as the request stage of ``tile_walker`` does. In the other order a
    line that the box covers completely is allocated without fill first, and
    the source lookup of the same line meets its unset codes, which this model
    treats as an unexpected message. The cache of the design would count that
    hit as a miss and complete the line with the same single fill, so the rule
    keeps the protocol simple and does not guard the data.

Results
-------

Both models were run with Rumur 2025.02.02 at four threads by ``time make
model``, into an empty model folder, on a machine with a load average of 3.5 to
5.5. The raster-only rows are the models of commit 5bff875, which the current
models reach state for state when restricted to raster order, run the same way
at a load average of about 2.

.. list-table::
   :header-rows: 1

   * - Model
     - Walk
     - States
     - Rules fired
     - Time
     - Result
   * - ``meta_cache``
     - raster only
     - 571,287
     - 2,041,647
     - 12 s
     - No error found
   * - ``meta_cache``
     - raster and reverse, overlapping sources
     - 2,479,160
     - 8,953,444
     - 107 s
     - No error found
   * - ``meta_pipeline``
     - raster only
     - 994,708
     - 1,677,608
     - 12 s
     - No error found, all covers reached
   * - ``meta_pipeline``
     - raster and reverse
     - 1,986,056
     - 3,346,552
     - 25 s
     - No error found, all covers reached

The checker's last lines for ``meta_cache``::

   Status:

           No error found.

   State Space Explored:

           2479160 states, 8953444 rules fired in 107s.

The whole target, with translation, compilation and both models, took 142 s
(``real 2m21.530s``), against 33 s before. About 78 s of the ``meta_cache`` run
is Rumur's liveness proof, which runs after the search on one thread and took
about 8 s before. A state of ``meta_cache`` now takes 200 bits, against 182,
and the checker peaked at 149 MB, so Rumur's default seen-state set is kept.
A copy without the overlapping descriptors reaches exactly the 571,287 states
and 2,041,647 rules of the raster-only model, so the descriptors with a source
elsewhere behave as before.

Counterexamples found on the way and the checks that caught them:

.. list-table::
   :header-rows: 1

   * - Version
     - Check that failed
     - States
   * - Write-back error, then a source lookup of the written line
     - data (lookup code)
     - 141,679
   * - Lines pinned only while the sector count is nonzero
     - messages (code update for an absent line)
     - 3,172
   * - No tag sweep when the epoch wraps
     - data (lookup code)
     - 136,701
   * - Seeded bug, fill not held while a write-back is in flight
     - order (fill overtakes an issued write-back)
     - 30,335

The first led to rule 8. The next two confirm rules 1 and 9, and the last was
seeded on purpose to see the checker fail once.

Each row is a copy of the model of commit 5bff875 under ``build/model/`` with
one change: the lookup check without the write-back error allowance of rule 8,
the release of a clean destination line without waiting for the walk to leave,
no sweep when the epoch wraps, and a fill on a miss without waiting for an
in-flight write-back. The copies were run with one thread, so that the state
counts repeat. With two threads the counts vary from run to run, and the
second copy once stopped first at the code update for a line that is not
pinned, which is also a message check. The earlier model without renaming had
stopped these versions at the same checks after 1,750,652, 30,858, 1,643,185
and 321,512 states.

Copies of the present model, each with one change and run with one thread,
show that the checks of the overlapping walk fail when its order is broken:

.. list-table::
   :header-rows: 1

   * - Copy
     - Check that failed
     - States
   * - Raster order for a destination above its source
     - order (code update of a source tile that the walk has not read)
     - 8,521
   * - The same without that check
     - messages (lookup hits a line with unset codes)
     - 12,341
   * - The same, with no line covered completely
     - data (source code read after the descriptor wrote its tile)
     - 46,067
   * - Destination line looked up before the source line of a position
     - messages (lookup hits a line with unset codes)
     - 7,509

In the first, the box covers line 0 and its source lies one tile below. The
walk allocates line 0 without fill, issues tile 0, and the code update of tile
0 arrives while position 1, whose source is tile 0, is still ahead. In the
third, the box holds tiles 1 and 3 with the source two tiles below. The walk
issues tile 1, looks up line 0 for the source of position 3, and the code
update of tile 1 lands before the lookup is answered, so the lookup returns the
new code. This is the race that the reverse walk removes. The copies confirm
rules 11 and 12. A probe on the present model, an invariant that no source
response of an overlapping copy carries a code of its line written by the same
descriptor, held in every reachable state.

Earlier versions
----------------

An earlier version with three roles per tile reached 17,426,672 states in 452 s
and was cut down to a box choice that gives each line a source flag instead of
each tile. No property was dropped in that change.

That version did not rename codes. It reached 9,097,872 states and 30,498,576
rules fired in 235 s at four threads on its own, about 56 s of it in the search
and the rest in the liveness check. With it the whole target took 310 to 336 s
at eight and four threads (commit 0a8835a), over the five-minute limit for
``make model``.

The renaming was the only change until the reverse walk was added. It leaves
out no box, message order, error response or write by another engine, and
every property and every deadlock and liveness check is kept. The count after
it (571,287) is close to one sixteenth of the earlier one (568,617), as
expected when each of the four tiles has two values and only the states
between descriptors are not renamed.

An earlier form of the overlapping source gave each of the two positions on
either side of the sector its own box flag. With offsets from -2 to 2 it
reached 3,336,256 states in 234 s at four threads on its own, so those
positions were joined into one flag.

What is left out
----------------

- More than one sector, so R order on ARID 8 across sectors, and fills or
  write-backs of different sectors in flight together.
- A set full of pinned lines. A lookup that waits for a way is not modelled,
  and its freedom from deadlock rests on pinned lines draining without help
  from the walker.
- More than one lookup in flight, so response order is not checked.
- The tag read pipeline (modelled separately below), the duration of the
  256-cycle sweep, data tiles, TILE_ERROR and WRITE_ERROR from data, the
  completion FIFO and ``mresetn``.
- The write hold of an overlapping copy, under which no sector of a tile is
  written before the reads of the tiles ahead of it have returned. It orders
  tile data, not codes.
- The walker's own address arithmetic: where a backward walk enters a line,
  which lines it allocates without fill, the sector that it prefetches and
  where the box ends. The model takes the coverage of each line as given.
- Offsets of more than 2 tiles, and positions outside the sector that are in
  the box only in part.
- Surfaces that alias with different pitches, for which the interface promises
  no order.
- Lookups that run ahead of tile issue. The tile walker can issue the lookups
  of a tile while the two tiles before it still wait in its tile queue, which
  only moves each lookup earlier against the code updates.

Bench cases
-----------

Each case is for the top-level testbench. Cases 1 to 5 use source and
destination boxes on one surface that do not overlap.

1. Fill held behind a write-back. Copy within one compressed surface, with the
   destination box covering line 1 of a metadata sector and source tiles in
   line 0 of the same sector. Keep line 0 out of the cache, by set pressure or
   by a box that reaches line 0 only after the walk has left the sector. Hold
   the B of the write-back (AWID 1) for 200 cycles. ARID 8 must stay idle for
   that sector until the B handshake, and the copied tiles must use the codes
   in memory.
2. No-fill line under set pressure. A destination box covers one metadata line
   completely, and source lines in the same set force replacements between the
   no-fill allocation and the first code update. The final metadata must hold
   the new codes, and every code outside the box must be unchanged.
3. Stale line across an epoch wrap. Descriptor 1 reads a source line. Seven
   descriptors follow that do not touch it, while the testbench changes that
   line's codes in memory. Descriptor 9 has the same epoch value as
   descriptor 1 and must read the new codes.
4. Write-back error followed by a lookup. Copy within one surface, with a
   BRESP SLVERR on the metadata write-back of a sector whose line is still
   read as a source afterwards. The completion must carry META_ERROR, and the
   engine must go idle without a hang.
5. Fill error with a partly written no-fill line. A destination box covers a
   line completely, and RRESP SLVERR is returned on a fill of that sector after
   some of its tiles have been issued. The line must not be written back, its
   codes in memory must keep their old values, and the completion must carry
   META_ERROR.
6. Reverse walk over whole lines. Copy within one compressed surface with a
   pitch of 64 tiles, from a 256 by 16 pixel box at (0, 0) to one tile right
   at (8, 0). The destination covers tiles 16 to 31 of each row completely,
   and the same line holds source tiles, so the walk is in reverse and the
   line is looked up as a source before it is allocated without fill. Delay
   the write responses so that code updates trail the walk. Every copied tile
   must carry the old source pixels and code, and every code outside the box
   must be unchanged.

Tag pipeline model
==================

The second model, ``model/meta_pipeline.m``, follows one set of the cache
cycle by cycle. It holds the tag table, the data table, the table of sectors,
the line register that collects code updates, the registered compare results
and the fill and write-back registers. Every lookup, install, code update read
and release passes a read cycle, a compare cycle whose results are registered,
and a check cycle that writes the tables. ``make model`` runs it after the
first model, with the same Rumur options.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Part
     - In the model
     - In the design
   * - Sets
     - 1, every line falls in it
     - 256
   * - Ways
     - 2
     - 4
   * - Lines
     - 2, one per sector
     - 4 per sector
   * - Codes
     - 2 per line, values 0 or 1
     - 16 per line, 0 to 15
   * - Table of sectors
     - 1 entry
     - 4 entries
   * - Epoch and sweep
     - 1 bit, sweep of 2 cycles
     - 3 bits, sweep of 256 cycles

The walker may issue a source lookup, a prefetch and destination lookups at
any cycle, including during a sweep. Each descriptor takes its destination
lines in ascending order, as a raster walk does, or in descending order, as
the reverse walk does. The walker issues the tiles of a held line in any slot
order, leaves a line once a later one is asked for and flushes at the end. The
write controller returns each tile in any order, with a code that differs from
the last one or dropped, and a dropped tile stops the walk. Memory returns
fills and completes write-backs after any delay, and between descriptors
another engine may change any line. Each code is renamed at descriptor start so
that memory reads zero, which keeps the carried state small. The other units
act only in cycles whose step reads what they write, because every other step
commutes with them.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - One copy of a line in the set. Every entry of the table holds its line
       pinned in its way, and every pinned line has an entry. The line
       register belongs to a pinned line.
   * - Data
     - A source or destination lookup returns, for every code, the one last
       installed or written. A write-back carries every written code, and at
       the end of a descriptor memory holds them. Clean lines of the current
       epoch hold the expected codes. Unset codes are held as wrong values, so
       that a leak of one fails these checks.
   * - Order
     - No tag is read while the sweep runs. No fill is issued or served while
       a write-back of its sector is in flight, and no write-back is issued
       while a fill of its sector is in flight.
   * - Deadlock
     - Rumur's deadlock check, and a liveness property that from every state
       a state between descriptors can be reached. An idle cache has no
       operation in its pipeline.

Nine cover properties must each be reached, or the run fails: a lookup held by
the sweep, lookups back to back, a fill that installs while a lookup of the set
waits, a fill that completes a pinned line, the line register written back
before a lookup of its own line and before a partial install, and a
destination lookup that waits for the table. The covers for a set full of
pinned lines and for a replaced clean line hold trivially at this size.

Decisions
---------

The plan names the tables and the two stalls but not the cycle order. These
rules were chosen for the model, and ``rtl/meta_cache.sv`` was read against
each of them.

.. list-table::
   :header-rows: 1

   * - Decision
     - RTL
   * - One operation in the tag pipeline at a time, three cycles each, so a
       lookup never reads a tag that another operation is about to write and
       no tag bypass is needed.
     - same (one state machine)
   * - In an idle cycle the sweep goes first, then a returned fill, a release,
       a code update that needs a line read, and a lookup.
     - same
   * - Code updates collect in one line register. A code update for another
       line writes the register back and reads the new line, and an update
       for the held line is applied in any idle cycle without sweep, returned
       fill or release. The register is written back before every install,
       every release and a lookup of its own line.
     - same
   * - A hit on a line that still has unset codes counts as a miss for source
       and destination lookups and starts the fill that completes the line.
     - same
   * - A lookup waits while any fill, or a write-back of its sector, is in
       flight, and a prefetch is dropped instead. A waiting lookup restarts
       from the tag read after every install, release and write response.
     - same
   * - A fill installs into an invalid or stale way first, then into any way
       that is not pinned.
     - same, with a pointer that turns once per fill
   * - A source or destination lookup that misses while every way of its set
       is pinned waits, as the plan states, and fetches nothing.
     - differs, see finding 2
   * - The tag's dirty bit marks a pinned line, from its destination lookup
       until its sector is released. Which codes are set and written is kept
       in the table of sectors.
     - same
   * - Lookups may be taken during the sweep but read no tag until it ends.
       A descriptor starts only when the cache is idle.
     - same, and the walker also waits for ``meta_ready``
   * - The walk direction is free for each descriptor. The cache sees it only
       in the order of lookups, tiles and leaves.
     - same, ``meta_cache`` has no input for the direction

Findings
--------

1. Deadlock with too few ways. With one way, the model stops in 3,235 states
   (deadlock): the walker holds destination line 0 without leaving it and
   asks for source line 1 in the same set, which waits for a way that only
   line 0 holds. The design needs more ways than the destination sectors that
   the walker can hold without leaving them. In ``tile_walker`` these are the
   sector of the issued tile and those of the two queued tiles, so three of
   the four ways at most, and one way of every set can always be freed. A
   walker with a deeper tile queue would deadlock. The plan must state this
   margin.
2. Refetch while every way is pinned. The plan says that the walker stalls
   when every way of a set is pinned. In the RTL a source or destination
   lookup that misses issues its fill anyway, the install finds no way and
   drops the line, and the lookup fetches again after the next wake. The data
   stay correct. In the pinned-set bench case below this gives 55 metadata
   reads against 6 with W not held back, of which 49 installs found every way
   pinned. The fix is to add ``!any_hit && !victim_found`` to the wait
   condition of ``LOOKUP_CHECK`` for lookups that are not prefetches.
3. Prefetch probe in a reverse walk, found by reading ``tile_walker``. A
   prefetch looks up line 0 of the sector ahead and is dropped when that line
   hits. A reverse walk whose row runs on into the sector before enters it at
   line 3, so the probe tests the line that the walk reaches last, and a
   sector whose line 3 has been replaced while line 0 stays is not fetched
   ahead. The data stay correct and only the prefetch is lost. Probing line 3
   when ``reverse`` is set would match the line that the walk enters.

No error of the RTL's data, order or ownership was found.

Results
-------

The figures are from the run of the whole target given with the first model:

.. list-table::
   :header-rows: 1

   * - Model
     - Walk
     - States
     - Rules fired
     - Time
     - Result
   * - ``meta_pipeline``
     - raster only
     - 994,708
     - 1,677,608
     - 12 s
     - No error found, all covers reached
   * - ``meta_pipeline``
     - raster and reverse
     - 1,986,056
     - 3,346,552
     - 25 s
     - No error found, all covers reached

A copy in which every descriptor walks in reverse reaches 994,708 states, the
count of the raster-only model. No rule of the cache depends on the order of
line addresses, so the reverse half is the mirror image of the raster half
with the two lines exchanged, and the two share only the states between
descriptors. The direction is kept in the model so that the check does not
rest on that argument.

Copies under ``build/`` were run to see the checks fail:

.. list-table::
   :header-rows: 1

   * - Copy
     - Check that failed
     - States
   * - One way
     - deadlock
     - 3,235
   * - No sweep when the epoch wraps
     - clean lines hold the expected codes
     - 253
   * - No write-back of the line register before a lookup of its line
     - data (lookup code)
     - 85,237
   * - No write-back of the line register before an install
     - data (lookup code)
     - 55,263

A size with three lines, two ways and one entry, run before the stall on a
fully pinned set was added to the model, reached about 13.9 million states in
its search without error, and its liveness proof had not ended after 7
minutes, so it is not part of ``make model``.

What is left out
----------------

- More than one set, so the three other lines of a fill and of a write-back,
  and the other 255 cycles of the sweep. The lines of one sector lie in
  different sets, so the model cannot show a reverse walk entering a sector at
  its last line. The cache installs and releases the lines of a sector in
  index order within one operation, whatever the direction.
- A set full of pinned lines together with a free entry of the table, which
  needs three lines and two entries (the size above). The stall on every
  pinned way is reached only at the one-way size, where it deadlocks.
- Fill errors, write-back errors and aborts, which the first model covers.
- Back-pressure on the fill request and on the write-back handshake, and the
  victim pointer (any allowed victim is tried).

Bench cases
-----------

The cases run in ``test=cache`` after the protocol cases, and alone with
``+test=tags``. Each checks the surfaces with the testbench's scoreboard.

.. list-table::
   :header-rows: 1

   * - Case
     - Collision reached
   * - Source and destination metadata 8 MiB apart, box with edges on both
       sides; a copy within one surface whose source and destination lines
       share a sector; a source two to four rows behind the destination in
       the same lines, with 2 to 6 cycles of latency
     - back-to-back lookups to one set, and the line register written back
       before a lookup of its line
   * - 16 by 6 tiles at a pitch of 4,096 tiles, every row in set 0, with W
       held back (5% ready)
     - fills into a set whose ways are all pinned, and finding 2 (the case
       prints its metadata read count)
   * - A reserved source code inside a destination line allocated without
       fill
     - the fill that completes a line whose codes are still in the line
       register
   * - An ``mresetn`` pulse before each of two descriptors that read the same
       source line at epoch 1, whose codes change between them
     - the reset sweep meeting the first lookup
   * - After ``mresetn``, eight descriptors queued back to back, the ninth
       reading the line that the first cached, with its codes changed
     - the wrap sweep meeting the eighth descriptor's lookups

In a scratch copy of the bench that watched ``meta_cache`` from outside, the
tag cases reached the walker waiting for the sweep on 452 cycles, 53 lookups
with every way pinned, 26 lookups back to back in one set, 2 write-backs of the
line register before a lookup of its line and 25 before an install. With the
RTL changed in a copy, ``+test=tags`` failed with the reset sweep removed, with
the wrap sweep removed, and with the write-back of the line register before an
install removed. A missing write-back before a lookup cannot be seen at the
ports, because the walker never uses a code that the same descriptor wrote,
not even in an overlapping copy (rule 11 of the first model).

