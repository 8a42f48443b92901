Protocol models
===============

The invalidation engine has to be ordered against walks in flight, cache
fills, wait descriptors and descriptors forwarded to the root complex. We
checked this ordering with two Murphi models before the walker and
invalidation RTL is final. Both models are explored exhaustively by rumur at
the smallest size at which requests collide. ``make model`` runs them through
``model/run.sh`` outside CI.

Message-level model
-------------------

``model/invalidation_messages.m`` treats every unit as an agent that exchanges
messages. A message that arrives in a state which does not expect it (an R
response at a slot with no read outstanding, ``rc_inv_done`` with no
forwarded descriptor, a wait status write while software is not waiting, a
broadcast at a slot in an unknown state) is an error.

It contains:

- two walk slots (scalarset, so symmetric). Each walk does a context/PASID
  lookup, a paging-structure lookup and a leaf read, and reads memory on a
  miss. One AXI read is outstanding per slot and may be answered with an
  error.
- the context/PASID cache and the paging-structure cache, one key each, with
  a valid flag and contents marked current or old
- software, which rewrites a table (a context/PASID entry or a PTE) and then
  posts the matching invalidations, followed by a wait or not. The wait can
  be skipped, so invalidations can stream without waits in between.
- a one-entry descriptor queue and the engine register, with broadcast, cache
  invalidation, forwarding and the wait with its busy-slot snapshot
- the restart counter and the hold after two restarts
- one forwarded descriptor, which is presented when the completions that were
  pending at its broadcast have been taken, then taken by the root complex and
  acknowledged on ``rc_inv_done``
- the completion queue and the root complex with its own translation cache.
  The root complex takes completions at any time, and holds ``rc_inv_done``
  until every request that it had outstanding when it took the descriptor has
  completed.

A table change marks as old every copy made from the previous table: cache
contents, data in the slots, R data already returned and not yet consumed,
pending completions and the root complex's cached translation.

Cycle-level model
-----------------

``model/invalidation_pipeline.m`` advances the whole pipeline by one rule per
clock cycle. The inputs of a cycle (a request arriving, which slot gets an R
or B beat and what it carries) are chosen freely. Software and the root
complex act between clock edges on registered outputs.

It contains:

- two slots. Slot 0 is near the engine and compares the broadcast register.
  Slot 1 is beyond the mid-height register and compares one cycle later.
- one cache of one set and two ways, with valid flops and separate tag and
  entry macros. The tag port serves lookups in odd cycles and fills in even
  cycles, and the entry port the reverse.
- a lookup, which reads the tag row, compares both ways and latches the flush
  generation in an odd cycle, reads the entry in the next cycle and registers
  the result into the slot
- the fill read-modify-write. The tag row is read and the victim valid flop
  cleared in an even cycle (a key already present drops the fill), the entry
  is written in the next odd cycle, and the tag is written and valid set in
  the even cycle after that. A fill is taken only from the slot in the fill
  port's choice register, which holds the slot chosen in the cycle before
  among the slots that waited for a fill and were not taken, as the
  registered choice of the paging-cache ports does.
- the flush generation, kept exactly as "a flush has happened since the slot
  latched it" for every slot and for the fill in progress
- the broadcast register and the mid-height register. The valid flops are
  cleared, the generation advanced and the wait and forward snapshots taken at
  the end of the cycle in which slot 1 compares.
- walk profiles for the two descriptor types: nested or second-level-only,
  IOVA low or high, and whether the slot's DID and translation type are known
  yet. A second-level change is invalidated by a page-selective-within-domain
  descriptor on the low IOVA, and a first-level change by a PASID-based
  descriptor on the low IOVA. A nested walk is taken to read the changed
  second-level page for its table addresses.
- the first-level A/D update on slot 0, as an exclusive read and exclusive
  write, with an exclusive monitor that a table write clears. Memory with and
  without exclusive support are separate start states.
- the completion output register, one forwarded descriptor and the wait

Sizes and run times
-------------------

The figures come from ``model/run.sh`` (``make model``) with rumur 2025.02.02,
gcc ``-O2 -mcx16`` and four checker threads. The checker runs with deadlock
detection on stuck states and proves the liveness properties below. The
figures are those of the run with the fill port's choice register.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Run time
   * - invalidation_messages
     - no error
     - 2,929,263
     - 65 s
   * - invalidation_pipeline
     - no error
     - 3,560,307
     - 202 s

What is checked
---------------

Both models check:

- data. After a wait completes, no cache entry, slot, returned R data,
  pending completion or root-complex translation holds a removed table
  version, unless the slot is marked stale.
- order. The root complex never takes a stale completion after it has taken
  the forwarded descriptor that covers the change.
- deadlock. No state is stuck, every walk can retire and every wait can
  complete (rumur ``liveness``, a state satisfying the property is reachable
  from every state).

The message-level model also checks progress. A walk is never restarted more
than twice, so with a walk of bounded length every walk retires.

The cycle-level model also checks:

- ownership. A tag write finds its way still invalid, and two valid ways
  never hold the same key.
- data in the pipeline. A lookup's entry read returns the line that its tag
  read matched, no fill writes old data after the flush, no valid way holds
  old data after the flush, and no walk produces a completion from a removed
  version once the broadcast has reached slot 1.
- A/D. An exclusive write that succeeds was preceded by an exclusive read that
  found the entry present.

Rules the specification must state
----------------------------------

The models pass only with the following rules. Each one is either a choice
the plan left open or a rule that a counterexample below made necessary.

- A slot whose walk has finished (completion produced, not yet taken) is not
  marked stale. Its completion is taken on ``rc_cpl`` before any later
  forwarded descriptor is presented.
- The forward snapshot holds the finished slots and the completion output
  register at the valid-clear edge. The wait snapshot holds every allocated
  slot at the same edge, finished ones included.
- A read that returns in the cycle in which its slot matches a descriptor is
  discarded, as if the slot had already been marked stale.
- The broadcast pipeline holds one descriptor from launch to the valid clear.
  The next descriptor is launched at the earliest in the cycle after that
  edge, so descriptors are broadcast at most once every two cycles.
- A descriptor that is forwarded is launched only when the forward stage is
  free.
- The valid flops are cleared, the flush generation advanced and both
  snapshots taken at the end of the cycle in which the farthest slot
  compares. A fill's tag write and valid set in that same cycle lose to the
  clear.
- All new and restarted lookups are held in the launch cycle and the far
  compare cycle, and the first may read the tag port in the cycle after the
  clear. A stale mark kills the slot's lookup in flight.
- The flush generation is latched at the slot's lookup tag read, carried with
  the fill, and compared at both the entry write and the tag write. The
  comparison must report every flush since the latch. A count that can wrap
  while a fill waits does not, so we recommend a sticky "flushed" bit per slot
  and per fill stage in its place.
- A cache has one fill read-modify-write in progress at a time, and a fill's
  tag write takes the tag port before the next fill's row read. The victim is
  an invalid way when there is one.
- The restart count is raised when a walking slot is marked stale, and is
  cleared when the slot is allocated. While any allocated slot has a count of
  two, the engine broadcasts no invalidation. A wait is not held by it.
- Matching (case 1). A slot whose DID, PASID or translation type is not yet
  known matches every descriptor. A page-selective-within-domain descriptor
  matches nested slots on DID alone and compares the address only for
  second-level-only slots. A PASID-based descriptor compares the IOVA.
- A/D update (case 4). The exclusive read is evaluated as a new walk read. A
  stale slot discards it, an entry that is no longer present, permitted or in
  need of the flag ends the walk without a write (with a fault completion if
  not present), and an OKAY response to the exclusive read ends the walk with
  a fault completion. An OKAY response to the exclusive write repeats the
  exclusive read.
- Root complex. ``rc_cpl_ready`` must not depend on ``rc_inv`` or
  ``rc_inv_done``. The root complex may hold ``rc_inv_done`` until its own
  outstanding translation requests complete, and the model shows that this
  does not deadlock.

Counterexamples
---------------

Every fault variant below is kept in ``model/run.sh`` and must fail. Each
becomes a directed test. Cycle numbers start at the request's acceptance in
an even cycle (lookups read the tag port in odd cycles), "launch" is the cycle
in which the descriptor is in the broadcast register and slot 0 compares, and
slot 1 compares one cycle later. The trace lengths and state counts are
from one run. With four threads the checker can return another trace of the
same fault after a different number of states.

Lookup before the valid clear (case 3 removed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the plan as first written, without the hold and without the kill of
lookups in flight. Found after 91,027 states, 12 trace steps (10 cycles).

#. Cycle 0: a nested request (IOVA low) is accepted into slot 0.
#. Cycle 1: tag read misses. Cycle 2: entry read, slot 0 issues the table
   read.
#. Cycle 4: R returns. The fill reads the tag row and clears way 0 valid, and
   slot 0 issues its leaf read.
#. Between cycles 4 and 5 software rewrites the first-level entry for the low
   IOVA and posts a PASID-based descriptor for it.
#. Cycle 5: the fill writes the entry of way 0 (now old). The descriptor is
   launched.
#. Cycle 6 (launch): slot 0 matches and its leaf data returns in the same
   cycle and is discarded, and slot 0 restarts. The fill writes the tag and
   sets way 0 valid, which is legal because no flush has happened yet.
#. Cycle 7: slot 1 compares. Slot 0's restarted lookup reads the tag port and
   hits way 0. The valid flops are cleared at the end of the cycle.
#. Cycle 8: the entry read returns the old pointer, and slot 0 issues a leaf
   read through it.
#. Cycle 9: the leaf returns and slot 0 produces a completion from the
   removed table after the broadcast.

The test must check that with the hold, slot 0's lookup waits until cycle 8,
misses and reads the table again.

Nested slot not matched on address (case 1 removed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan matched page-selective descriptors on address and size for every
slot. Found after 27,956 states, 10 trace steps (8 cycles).

#. Cycle 0: a nested request with the high IOVA is accepted into slot 0. Its
   first-level table sits in the guest-physical page mapped by the low
   second-level address.
#. Cycle 1: miss. Cycle 2: slot 0 issues the table read. Cycle 3: R returns,
   and the walk holds a pointer that depends on the second-level mapping of
   the low address.
#. Software removes that second-level mapping and posts a page-selective
   within-domain descriptor for the low address.
#. Cycle 4: the fill reads the row and the descriptor is launched. Slot 0
   issues its leaf read.
#. Cycle 5 (launch): slot 0 compares the low address with its IOVA (high) and
   does not match.
#. Cycle 6: valid flops cleared.
#. Cycle 7: the leaf returns and slot 0 produces a completion through the
   removed mapping.

The test must check that slot 0 restarts in cycle 5 (DID match alone).

A/D flag set in a not-present entry (case 4 removed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan retried the exclusive pair without evaluating the exclusive read.
Found after 10,006 states, 9 trace steps (8 cycles).

#. Cycles 0 to 4: a nested request in slot 0 misses, reads the table and
   issues its leaf read.
#. Cycle 5: the leaf returns with A = 0, and slot 0 issues the exclusive read.
#. Software clears the present bit of that leaf entry. No descriptor has been
   posted yet.
#. Cycle 6: the exclusive read returns EXOKAY with the entry not present.
   Without case 4 slot 0 issues the exclusive write.
#. Cycle 7: the write returns EXOKAY (no write since the exclusive read), and
   the A bit is set in a not-present entry, whose other bits belong to
   software.

The test must check for a fault completion in cycle 6 and no AW transfer.
A second test must return OKAY to every exclusive read and check that the
walk ends with a fault completion instead of retrying forever. The checker
reported the first fault only, so this second case was not shown as a trace.

Tag write in the clear cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This appears when a fill's valid set beats the valid clear of the same edge.
Found after 11,978 states, 9 trace steps (7 cycles).

#. Cycles 0 to 3: slot 0 misses and its table read returns.
#. Software rewrites the entry and posts the descriptor.
#. Cycle 4: the fill reads the row and clears way 0 valid, and the descriptor
   is launched.
#. Cycle 5 (launch): slot 0 is marked stale, and the fill writes the entry.
#. Cycle 6: slot 1 compares, and the fill writes the tag and sets valid while
   the valid flops are cleared. Its generation still matches, because the
   flush advances it at this same edge.
#. Way 0 stays valid with the removed entry after the flush.

The test must run the fill so that its tag write falls in the far-compare
cycle and check that way 0 is invalid afterwards.

Back-to-back broadcasts
~~~~~~~~~~~~~~~~~~~~~~~

This appears when a second descriptor is launched before the first reaches
the valid clear. Found after 26,339 states, 9 trace steps (4 cycles).

#. Software posts invalidation A. Cycle 0: A is launched.
#. Software posts invalidation B without a wait. Cycle 1: A is in the
   mid-height register and B is launched.
#. Cycle 2: A's clear fills the forward stage and A is presented on
   ``rc_inv`` with ``rc_inv_ready`` low.
#. Cycle 3: B's clear finds the forward stage occupied and would overwrite A.

An earlier build of this model, which still counted restarts, found the same
overlap by another route. A slot with two restarts was hit a third time by a
descriptor that had been launched before the restart hold took effect. The
test must post two forwarded descriptors back to back with ``rc_inv_ready``
low and check that both are presented in order and that B is launched only
after A's clear.

Forwarded descriptor ahead of a completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the message-level model, with the drain before forwarding removed.
Found after 74,889 states, 17 steps.

#. A walk's leaf read is answered from the PTE.
#. Software rewrites the PTE and posts an IOTLB invalidation.
#. The walk consumes the leaf data and finishes, and its completion is
   pending with ``rc_cpl_ready`` low.
#. The engine broadcasts the descriptor. The finished slot is not affected.
#. The forwarded descriptor is presented and the root complex takes it.
#. The root complex then takes the pending completion and caches a
   translation that the invalidation should have removed.

The test must hold ``rc_cpl_ready`` low across the invalidation and check that
``rc_inv_valid`` stays low until the completion is taken.

Restart without the hold
~~~~~~~~~~~~~~~~~~~~~~~~

From the message-level model, with the hold after two restarts removed.
Found after 3,026 states, 18 steps.

#. A walk starts in one slot and its context read is outstanding.
#. Software rewrites a context entry and posts a context-cache invalidation
   and an IOTLB invalidation without a wait, then rewrites it again and posts
   another context-cache invalidation.
#. The first broadcast marks the slot stale, and it discards the response and
   restarts. The second does the same. The third broadcast marks it a third
   time.

The test must stream context-cache and IOTLB invalidations without waits
against one walk and check that the third broadcast waits until that walk's
completion has been taken.

Root complex that waits for rc_inv before rc_cpl
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We also changed the message-level model's root complex to take no completion
while a forwarded descriptor is outstanding. The checker then reported a
deadlock. The forwarded descriptor waits for a pending completion that the
root complex will not take. This is an integration rule, not a fault variant
in ``model/run.sh``. The requester model in the testbench must keep
``rc_cpl_ready`` independent of ``rc_inv``.

Bench tests for the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a directed test of the testbench. Internal cycles
cannot be forced from the ports, so each test sweeps the relative timing by
holding reads by AXI ID and releasing the descriptor fetch in every cycle of
a window.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run
     - Test
   * - Lookup before the valid clear
     - ``invalidate``
     - Nested walk with its level-4 entry swapped, PASID-based page
       descriptor released in every cycle of the walk
   * - Tag write in the clear cycle
     - ``invalidate``
     - The same sweep, which puts the fill's tag write in every cycle around
       the clear
   * - Nested slot not matched on address
     - ``invalidate``
     - Guest page of the leaf table moved, IOTLB page descriptor with the
       guest address
   * - A/D flag set in a not-present entry
     - ``dirty``
     - Present bit cleared after the leaf read, in every slot. No write and
       a not-present fault
   * - Back-to-back broadcasts
     - ``invalidate``
     - Two forwarded descriptors with ``rc_inv_ready`` low and a third that
       matches a held walk
   * - Forwarded descriptor ahead of a completion
     - ``invalidate``
     - ``rc_cpl_ready`` held low while a descriptor waits to be forwarded
   * - Restart without the hold
     - ``invalidate``
     - 24 flushes without waits against one slow walk, which must complete
       within three starts

What the models leave out
-------------------------

- The message-level model has one key per cache, one queued descriptor and
  one forwarded descriptor. Two forwarded descriptors in flight, and the order
  of ``rc_inv_done`` across them, are not checked. With a second forward entry
  the model ran past five minutes (375 s).
- In the message-level model every walking slot matches every descriptor.
  Matching is checked only in the cycle-level model.
- The cycle-level model has one cache of one set and two ways for all four
  caches. The central fill path for context and PASID beats and the
  paging-structure probe levels are not modelled separately.
- The cycle-level model allows at most two invalidations per wait. Unbounded
  streams ran past five minutes, so the restart count and its hold are
  checked only in the message-level model.
- In the cycle-level model the root complex takes and acknowledges a
  forwarded descriptor in one step, so ``rc_inv_done`` latency is only in the
  message-level model. AXI error responses are also only in the message-level
  model.
- The A/D update runs on slot 0 only.
- When both ways are valid the fill replaces way 0. The replacement policy is
  not modelled.
- The descriptor queue fetch, the page request writer, register access and
  resets are not modelled.
- With the hold in place, removing only the kill of lookups in flight gave no
  counterexample in our model. The model delivers a lookup result before it
  applies a stale mark in the same cycle. We keep the rule because an RTL
  that applies them in the other order would need it.
