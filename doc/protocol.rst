..
   ------------------------------------------------------------------
   protocol.rst
   Model checking of the version and replay protocol
   ------------------------------------------------------------------

==========================
KCE Protocol Models
==========================

.. sectnum::

Design
======

The version and replay protocol of the engine is checked in two Murphi
models with the Rumur model checker. The message model
(``model/kce_messages.m``) holds the home, two pipelines, the host and the
software that sends invalidates, and takes one message or one table
update per step. The pipeline model (``model/kce_pipeline.m``) holds one
pipeline cycle by cycle, from its input queue through stages P0 to P5, with
the home and the rest of the engine reduced to fills and broadcasts that
arrive at any edge. Both models use two keys of one version bucket, so that
every request, fill, broadcast and tag clear of the bucket can meet.

Both models carry the rules for progress under repeated invalidates given in
the KCE Design Specification, sections Replay Buffer and Fill and Clear
Queues, and in its section Home. A tag clear sets the stale bit of the tag
word and keeps the key. A broadcast of an owned key marks the key's fetch
stale while its fill is still to come or queued. The broadcast that makes
the fetch stale marks early every access then waiting on it, and later
broadcasts of the key mark nothing (``MARK_EARLY_ONCE``). A stale fill is
written with the stale bit set, and the home passes host data of a miss
entry marked by an invalidate to the pipeline without installing it. A fill
takes the way that holds its key, stale or not, else an invalid way, else
the victim, and a stale way of another key is not preferred to the victim
(``VICTIM_BEFORE_STALE``). The victim pointer moves on whenever a fill
writes the way that it points at (``VICTIM_MOVES_ON``). When a fill writes
its tag, the accesses waiting on it are released, forced when the fill is
not stale, they are early or they were forced before. An access keeps its
forced mark until it completes (``KEEP_FORCED``). A forced replay hits any
tag of its key and is exempt from the version compare, the edge rule and
the clear queue compare. A forced replay behind an access of its bucket that
the edge rule converts at the same edge parks too, without a fetch and
keeping its mark (``FORCED_ORDER_PARK``).

An access that a fill releases is marked until a replay of it has read the
tags and either completed or parked for a new fetch. A retry or a park in
bucket order keeps the mark. While a marked access is ready to replay or in
the pipeline, fills of its set wait in the fill queue (``FILL_HOLD``; the
RTL holds every set that shares the set's low three bits), and
an access that waits in bucket order behind an older parked access of its
bucket holds nothing. The hold is registered, so the one fill at the next
tag slot after the release still enters. That fill cannot take the
released way, because the victim pointer has moved on from it. Only the
pipeline model holds this rule, for the reason given in section
`Message Model`_.

Each model carries every design rule it exercises as a named constant. A
rule that is true in the file is part of the design, and both files hold
the rules as the RTL has them. The script ``model/run_models.sh`` runs each
model in full, once with the data check and once with the progress check,
and then runs each rule switched off on its own and requires that the
model fails with the expected property. The results, the rules that no
run has shown to be needed and the runs that gave no verdict are given in
section `Results`_.

Message Model
=============

Contents
--------

The parts of the engine held by the message model are listed in the
following table.

==============  ===========================================================
Part            Held in the model
==============  ===========================================================
home            backing tag word of one set holding both keys, backing
                contexts, master version, one miss entry per key with its
                sticky invalidated bit and requesting pipeline, tag
                read-modify-write in two slots with the set locked between,
                fetch queue per pipeline, command register, clear credits,
                host data of a marked miss entry passed as a fill without
                an install
pipelines (2)   two ways of one set (key, version, stale bit, entry),
                outstanding fetch per key with its stale mark, fill queue
                (2), tag clear queue (1), replay buffer (2) replayed in
                rounds after each fill, with the wait, early and forced
                marks of each parked access, a fill victim that may be
                any way
host            one read per miss entry, answered in any order
software        rewrites a table entry, then sends its invalidate, with at
                most two invalidates of one key in flight
environment     fills of keys of other buckets, which take a way at any time
==============  ===========================================================

Two start states place the keys. In the first each key belongs to its own
pipeline, and in the second both keys belong to pipeline 0 and share its
set. A replay round takes the parked accesses of a pipeline in order, and a
fill installed during a round starts another round when it ends
(``REPLAY_EVERY_FILL``), because an access that parked again in the round
would otherwise miss that fill. An access that still waits on its fetch
stays parked through a round, as the replay buffer keeps it waiting until
its own fill. Invalidates are unbounded in number, so the 2-bit version
wraps as often as the checker follows it.

Three reductions keep the state space small and lose no behaviour.
Versions are stored as their distance behind the master version, because
only equality is ever tested and the broadcast writes every replica at one
edge. A copy of a host entry is stored as its age against the last
completed invalidate of its key, because the invalidates of one key
complete in acceptance order. A copy older than that invalidate also holds
the rank, in acceptance order, of the first access of its pipeline accepted
after it became old, and it is too old for exactly the accesses of that rank
or above. The host returns every read with the entry as it stood when the
read was issued, because newer data never breaks a property that older data
keeps.

Properties
----------

The properties checked in every reachable state are listed in the
following table.

======================  =====================================================
Property                Check
======================  =====================================================
ownership               a key is fetched and installed only by the pipeline
                        that owns it
one way                 a key is held in one way of a set at most, stale or
                        not
data                    no access is answered from an entry older than an
                        invalidate of its key that completed before the
                        access was accepted
order                   an access, forced or not, is answered only when every
                        older access of its bucket and port has been answered
progress                a parked access waits on at most ``WAIT_BOUND`` (3)
                        fetches, counted from its acceptance or from the last
                        eviction of its key's way, and on at most one fetch
                        after its first forced release or that eviction
fetch accounting        every outstanding fetch has exactly one fetch, host
                        read or fill on its way, and no key has two
no stuck state          every parked access has a wake-up, that is a replay
                        round in progress, a fill queued in its pipeline, or
                        an outstanding fetch for one of the parked keys, and
                        every access waiting on a fetch has its fetch
unexpected message      a fill without an outstanding fetch, a fetch for a
                        key with a host read in flight, a tag clear without a
                        credit, and a full fill or fetch queue are errors
======================  =====================================================

Only one request port is modelled. The replay logic never looks at the
port, so a total order of answers is checked, which is stronger than order
per port. An access is taken as accepted when it reaches its pipeline,
which is later than its acceptance at the port, so the data check is
stricter than the KCE Interface Specification, section Caching and
Invalidates, requires. The progress bound does not depend on the number of
invalidates, so it holds however often the key or its bucket is
invalidated. Waits after an eviction are counted afresh, because the
environment's fills can evict a way without bound. The liveness property
"every parked access is answered" is in the file behind ``CHECK_LIVENESS``
and was not run on these rules. Rumur checks that a state in which it holds
stays reachable, which is true even when invalidates can hold an access for
ever, so the progress bound stands in for it.

Omissions
---------

The message model leaves out the following. Cycle timing, the pipeline
stages, the edge rule, the capacity of the replay buffer and a fill that
has entered P0 when its key is broadcast belong to the pipeline model,
since a fill is installed in one step here. An access arrives only when its
replay buffer has room. Absent entries, reset, host read identifiers,
backing-cache eviction and miss-entry exhaustion are not modelled (two keys
never fill four ways or eight entries). The fetch limit, the completion
buffers, the order queues, the register port and invalidates of keys in
other buckets are not modelled. The home serves its fetch queues in any
order, so no fairness is assumed of its round robin, and it passes host
data of a marked entry at any time, without waiting for the set lock.

The fill hold (``FILL_HOLD``) is left to the pipeline model. A fill is
installed here in one step with a victim that may be any way, and the
progress bound is counted from the last eviction, so no property of the
message model depends on the hold.

Pipeline Model
==============

Contents
--------

The tables of the pipeline held by the model are listed in the following
table.

==================  ========  ===============================================
Table               Size      Held in the model
==================  ========  ===============================================
input queue         2         key and acceptance rank of each request
stages P1 to P5     5         operation (access, fill or tag clear), key, way
                              read, version compare, stale bit read, bucket
                              match, context read, conversion by the edge
                              rule, forced mark, stale bit of a fill
replay buffer       3         key, acceptance rank, state (parked, armed for
                              replay, or replayed and in flight), fetch
                              waited on, early and forced marks
fill queue          3         key, version current, one fill per key
tag clear queue     1         key, with one credit held by the home
fetch table         2 keys    idle or outstanding, stale mark, fill still to
                              come from the home
tag array           1 set     two ways of valid, key, version current and
                              stale bit, victim pointer
context array       1 set     key of the entry in each way
replica             bucket 0  held as the version-current bits
==================  ========  ===============================================

Every copy of an entry (a context, a fill, or the data of an outstanding
fetch) also holds a ghost age, the acceptance rank of the first request
for which it is too old. The data of a fetch is taken as read when the
fetch was sent, the earliest the home can read it.

P0 is the selection made in a cycle, not a register. At each edge the
environment may deliver a request, a fill for an outstanding fetch, and a
replica write of bucket 0 for key 0 or key 1 (owned, with a tag clear and
a credit) or for a key of another pipeline. Two start states are checked.
In the first both ways are free. In the second way 1 holds a key of
another bucket, which the environment fills again at any edge after it has
lost its way (``REFILL_HELD_KEY``), so the three keys contend for two ways.
The second start state is left out with ``START_WITH_HELD_WAY`` off, and the
first with ``START_WITH_FREE_WAYS`` off.

Timing Decisions
----------------

The decisions leave several timing details open. The model fixes them as
given in the following table, and the RTL must match them.

=====================  ======================================================
Item                   Decision in the model
=====================  ======================================================
fill and clear write   the tag word (and for a fill the context) is written
                       at the edge that ends the operation's P2 cycle
first bubble           P0 issues nothing while a fill or clear is in P2
edge rule              accesses of the bucket in P2 to P5 park at the edge W,
                       oldest first, and the accesses in P1 and entering P1
                       park from P2, forced replays excepted. A forced replay
                       in P1 to P4 behind an access so converted parks too,
                       from P3 and P4 at W, from P2 and P1 by its order match,
                       without a fetch.
replica read at W      the old version, since the RTL holds a write to the
                       row being read for one cycle
fetch                  sent by an access that parks for its own miss,
                       mismatch, conversion or queued tag clear when no fetch
                       of its key is outstanding, and the access waits on
                       the key's fetch
stale mark             a broadcast of an owned key marks its fetch stale
                       while the fill is still to come, queued, or taken into
                       P0 at that edge, and the broadcast that makes the
                       fetch stale marks the accesses waiting on it early
release                at the fill's tag write, the accesses waiting on its
                       fetch are armed, forced when the fill is not stale,
                       they are early or they were forced before, and those
                       waiting on no fetch are armed too. A fill of the key
                       of another bucket arms nothing.
P0 priority            replays, fills and tag clears in any order, new
                       requests only when none of them waits, held fills
                       not counted
fill hold              fills wait from the second cycle after a release
                       while a marked access is ready (armed, with every
                       older entry in flight) or in flight, and for 5 - s
                       more cycles after it parks from stage s, since the
                       RTL writes a park into the buffer as the access
                       leaves P5
replay in order        an access parked without a fetch is armed once no
                       older entry waits on a fetch
fill arrival           one fill and one broadcast an edge, a fill received at
                       an edge may enter P0 in the next cycle
replacement            the way of the key, else the lowest invalid way, else
                       the victim, which moves on to the next way whenever a
                       fill writes the way that it points at
=====================  ======================================================

The models hold the replica as one bucket. The replica row, the held write
and the held version that P1 takes at ``W + 1`` (KCE Design Specification,
section Edge Rule and Completion) are outside them. A read captured at or
after ``W`` sees the new version in the RTL as in the model, whether the
write is made at ``W`` or held to ``W + 1``, and the bench covers the row's
other buckets.

Properties
----------

The properties checked are listed in the following table. The data and
order checks are made when P5 writes the completion.

=====================  ======================================================
Property               Check
=====================  ======================================================
data                   no access is answered from a context older than a
                       replica write of its key at or before the edge at
                       which its request arrived, and no access is answered
                       from the context of another key
order                  no access, forced or not, is answered while an older
                       access of its bucket is unanswered
progress               a parked access waits on at most ``WAIT_BOUND`` (3)
                       fetches, counted from its arrival or from the last
                       eviction of its key's way, and on at most one fetch
                       after its first forced release or that eviction
one way                a key is held in one way at most, stale or not
no lost access         a park never finds the replay buffer full
no duplicate fetch     no fetch is sent while a fill of the key is on its
                       way or not yet written
no SRAM conflict       no tag read and tag write fall on one edge
no stuck state         every waiting access has an armed replay, a fill of
                       its bucket on its way or an outstanding fetch, and
                       every access waiting on a fetch has its fetch
unexpected message     a fill without an outstanding fetch, a clear without a
                       credit and a full fill queue are errors
=====================  ======================================================

The order check covers forced replays with ``CHECK_FORCED_ORDER`` on, as
in every run of section `Results`_. Switched off, it exempts them, as it
did before ``FORCED_ORDER_PARK``.

Omissions
---------

Versions are held as current or behind and never wrap in this model. A
wrap of an 8-bit version takes 256 invalidates of the bucket, far longer
than any operation stays in the pipeline, so the wrap is left to the
message model. P4 and P5 only carry the context read at P3, and the
completion buffers, slots, ports, address errors and the fetch limit are
not modelled. The queues are smaller than in the design (input 2 of 4,
replay 3 of 8, clear 1 of 4). Only bucket 0 has accesses.

The replay buffer is simpler than the RTL's. An access that parks without
waiting on a fetch is armed once no older entry waits on a fetch, as in
the RTL, but only with ``FILL_HOLD`` on, since the hold of a released
access needs the RTL's moment of replay. With it off, the access is armed
by the next fill write. The RTL also lets an access enter P0 one cycle
after a fill or clear and retries it without a fetch when the tag write
meets its P1 read. The model keeps two bubbles
after a fill and takes an access behind a clear as a mismatch, so the
retries, and the delay they add to a forced replay under repeated tag
clears, are not checked.

The model holds one set of two ways, with its own victim pointer, so
every fill of the model is of the set of its accesses and the fill hold
applies to all of them. The RTL has four ways and one pointer for all the
sets of a pipeline, so fills of other sets also move it. A way just written by a fill is replaced in the
model after the pointer has moved once more. In the RTL it is replaced
after three more moves when the fill took the victim, but after one to
three when the fill took an invalid way or the way of its key, and fills
of any set make the moves. The message model lets the victim be any way.

The liveness property is in the file behind ``CHECK_LIVENESS`` and was not
run on these rules. The "no stuck state" invariant and the progress bound
stand in for it. The compare of an access with the tag clear queue is in
the model, but only the message model can show that it is needed.

Results
=======

Both models were run with Rumur 2025.02.02, compiled with
``gcc -O2 -mcx16 -pthread`` (GCC 12.4) and four threads, on a shared
machine. Each run leaves out either the data or the progress check, whose
ghost state would otherwise multiply the state space, so no run checks both
at once.

Run model-15 made the three runs of the pipeline model of the following
table on the current rules, all with every wait counted. The first two
check the case of section `Forced Replay Lost in a Thrashed Set`_ in the
second start state alone, with ``FILL_HOLD`` and without it. The third is
the base of the mutants of the fill way rules, with both start states and
no refills of the held key. All three are entries of the script. A first
run of the second with a limit of 600 s found no failure in the 19,120,000
states that it reached, so its limit in the script is 1,800 s.

======================================================  ===========  ======  ==============
Run                                                     States       Time    Result
======================================================  ===========  ======  ==============
``kce_pipeline_no_check_data_reset_at_eviction_``       69,740,000   2400 s  no verdict
``start_with_free_ways``, ``FILL_HOLD`` on
``kce_pipeline_no_fill_hold_reset_at_eviction_``        30,652,288   890 s   bound exceeded
``start_with_free_ways``, ``FILL_HOLD`` off
``kce_pipeline_no_check_data_reset_at_eviction_``       19,300,000   600 s   no verdict
``refill_held_key``, ``FILL_HOLD`` on
======================================================  ===========  ======  ==============

No other run of the pipeline model in this section was made with
``FILL_HOLD``. Every other one was made on the model that ``FILL_HOLD``
switched off gives, and the message model has no such rule. The script's
full run of model-14 gave the results of the following table. Neither
model is checked to the end there: every full run with all the other rules
in place ran out of time.

==================================================  ===========  ======  ============================
Run                                                 States       Time    Result
==================================================  ===========  ======  ============================
``kce_pipeline_no_check_progress``                  58,110,000   1500 s  no verdict
``kce_pipeline_no_check_data``                      19,550,000   600 s   no verdict
``kce_pipeline_no_check_data_reset_at_eviction``    12,311,000   422 s   progress bound exceeded
``kce_pipeline_no_check_progress_keep_entry_``      11,660,000   300 s   no verdict
``park_takes_older_check_order`` (unordered)
``kce_messages_no_check_progress``                  39,550,000   600 s   no verdict
``kce_messages_no_check_data``                      44,230,000   600 s   no verdict
==================================================  ===========  ======  ============================

The bound exceeded with every wait counted is the finding of section
`Forced Replay Lost in a Thrashed Set`_, in the second start state. The
rule mutants below are those of model-14 unless a quick run or model-15 is
named.

The run of model-14 of the pipeline model with every design rule in place
but ``FILL_HOLD`` is given in the following table. It checks both start
states, and in the second no way is invalid once way 0 has been filled,
which is the case of section `Stale Way Taken When No Way Is Invalid`_.

==========================================  ===========  ======  ============
Run                                         States       Time    Result
==========================================  ===========  ======  ============
``kce_pipeline_no_check_data_reset_at_``    12,853,046   415 s   no error
``eviction_refill_held_key``, every wait
counted, no refills of the held key
==========================================  ===========  ======  ============

The same run with ``FILL_HOLD`` gave no verdict in model-15, so the mutants
of the fill way rules have no base with a verdict on the current rules, and
they were not run with ``FILL_HOLD``. A run by hand in model-15 of the same
case with ``FILL_HOLD`` also switched off found no error in 12,853,046
states and 365 s, the same count as in model-14.

A run by hand of the pipeline model with every wait counted and the refills
of the held key, made before the forced progress property and the fill
queue of 3 were added, failed on progress after 10,934,399 states and 315 s
(section `Open Findings`_). A run by hand of the data check with the order
check applied to forced replays, on the rules without ``FILL_HOLD`` and
with a fill queue of 2, found no error in the 13,630,000 states that it reached before
it was cut off at 300 s.

Each rule switched off alone on the base makes its model fail, as listed
in the following table, except the survivors named below it. The mutants
of the data, order and other rules run with the progress check left out,
and those of the progress rules with the data check left out. The mutant
of ``FORCED_ORDER_PARK`` runs with both ways free at the start, those of
the fill way rules on the base of the run of model-14 without refills of
the held key, and that of ``FILL_HOLD`` with every wait counted in the
second start state alone. The progress failures
are the bound of ``WAIT_BOUND`` fetches or the bound of one fetch after a
forced release, as named. The rules marked as added are the fixes of
section `Counterexamples and Fixes`_.

==========================  ========  =====================================
Rule switched off           Model     First failure
==========================  ========  =====================================
``STEER_BY_OWNER``          message   ownership
``BUCKET_RULE``             message   order
``CLEAR_CREDITS``           message   tag clear without a credit
``HOME_SET_LOCK``           message   data (two set updates interleaved)
``STICKY_MISS``             message   data (host data from before the
                                      invalidate installed)
``OWNER_TAG_CLEAR``         message   data (stale tag back at the wrap)
``STALE_AT_INSTALL``        message   fetch accounting (added)
``CLEAR_PENDING_MISS``      message   data (added)
``REPLAY_EVERY_FILL``       message   no stuck state (added)
``MARK_EARLY_ONCE``         message   data (added)
``STALE_TAG_CLEAR``         message   progress, one fetch after a forced
                                      release
``WRITE_STALE_FILL``        message   progress, one fetch after a forced
                                      release
``MARK_EARLY``              message   progress, ``WAIT_BOUND``
``FORCED_EXEMPT``           message   progress, one fetch after a forced
                                      release
``KEEP_FORCED``             message   progress, one fetch after a forced
                                      release (added)
``EDGE_RULE``               pipeline  none within 300 s (survivor)
``EDGE_RULE_ENTERING``      pipeline  none within 300 s (survivor)
``ADMIT_P1_TO_P5``          pipeline  no lost access (admission counting P1
                                      and P2 only)
``PARK_FORWARD``            pipeline  order
``FILL_WAY_OF_KEY``         pipeline  one way
``BUBBLE_AFTER_FILL``       pipeline  no SRAM conflict
``ARM_AT_WRITE``            pipeline  no stuck state (added)
``FETCH_TO_WRITE``          pipeline  no duplicate fetch (added)
``KEEP_ENTRY``              pipeline  order (added)
``MATCH_AHEAD``             pipeline  no stuck state (added)
``PARK_TAKES_OLDER``        pipeline  none within 300 s (survivor, added)
``BUBBLE_TWO``              pipeline  no stuck state, and none within
                                      300 s with the stuck-state check off
                                      (survivor, added)
``MARK_EARLY_ONCE``         pipeline  data (added)
``FORCED_ORDER_PARK``       pipeline  order, forced replays checked (added)
``STALE_TAG_CLEAR``         pipeline  progress, one fetch after a forced
                                      release
``WRITE_STALE_FILL``        pipeline  progress, ``WAIT_BOUND``
``MARK_EARLY``              pipeline  progress, ``WAIT_BOUND``
``FORCED_EXEMPT``           pipeline  progress, one fetch after a forced
                                      release
``KEEP_FORCED``             pipeline  progress, one fetch after a forced
                                      release (added)
``VICTIM_BEFORE_STALE``     pipeline  none within 600 s with every wait
                                      counted and the refills (survivor,
                                      added)
``VICTIM_MOVES_ON``         pipeline  none within 600 s with every wait
                                      counted and the refills (survivor,
                                      added)
``FILL_HOLD``               pipeline  progress, ``WAIT_BOUND``, with every
                                      wait counted in the second start
                                      state (model-15)
==========================  ========  =====================================

The mutants of ``PARK_TAKES_OLDER`` and of ``BUBBLE_TWO`` with the
stuck-state check off found no failure within 300 s (12,850,000 and
14,420,000 states) and are listed as survivors. Both failed before the
victim pointer and the refills of the held key were added to the pipeline
model, and why they no longer fail within the limit was not examined. The
mutant of ``MARK_EARLY`` failed on a fill queue overflow in a quick run on a
fill queue of 2, when the refill of the held key met a queue that already
held fills of keys 0 and 1; on the queue of 3 it fails on progress
(3,385,619 states). The mutants of ``VICTIM_BEFORE_STALE`` and
``VICTIM_MOVES_ON`` failed on progress in a quick run on the queue of 2
(8,856,303 and 10,904,324 states) and found no failure within 600 s on the
queue of 3 (10,920,000 and 5,280,000 states), so they are listed as
survivors.

The mutants of ``EDGE_RULE`` and ``EDGE_RULE_ENTERING`` found no failure
within their 300 s (12,850,000 and 13,250,000 states) and are listed as
survivors. The edge rule turns into mismatches only accesses accepted
before the broadcast, which may take the old entry under the data property
as stated, so no property of the pipeline model, which has no version
wrap, can need it. The message model, which wraps, does not hold the edge
rule. ``VICTIM_BEFORE_STALE`` is switched off only in the pipeline
model. The message model's other keys evict a way at any time, its victim
may be any way, and its progress bounds are counted from that eviction, so
no property of the message model depends on the way that a fill takes.

In model-15 four mutants of the pipeline model were run by hand on the
current rules, with the progress check left out and the script's limit of
300 s. The mutants of ``KEEP_ENTRY`` and ``PARK_FORWARD`` fail on order
(1,254,466 and 2,164,955 states). The mutants of ``ARM_AT_WRITE`` and
``MATCH_AHEAD`` found no failure within 300 s (13,640,000 and 12,970,000
states) and are survivors, although both fail on the model without
``FILL_HOLD`` on an access left without a wake-up. With ``FILL_HOLD`` an
access parked in bucket order is armed once no older entry waits on a
fetch, which can wake such an access, but why they survive was not
examined. No other mutant was run with ``FILL_HOLD``.

Counterexamples and Fixes
=========================

Each counterexample below was found by the models against the rules as
first written. The fix is the smallest rule that removed it, and the model
was checked again with the fix in place. Every fix except the last two is
needed for correct data, for progress or to keep a queue within its bound.
The last two keep the order within a bucket. That order cannot be seen at
the ports, because the top retires completions in slot order. The pipeline
model without them and without its order check gives no verdict within its
limit (section `Results`_), so it is not shown that they can be dropped.

Tag Clear Queued at the Version Wrap
------------------------------------

Key 1 is installed in pipeline 1 at version 0. Its invalidate writes
version 1 into the replicas and queues the tag clear in pipeline 1, which
has not yet done it. Three invalidates of key 0 take the version round to
0, and a parked access to key 1 replays and hits the old tag. A first fix,
accepting an invalidate only when every clear credit is back, was checked
and failed on a second trace. Key 1 stays cached at version 0 and unused
while three invalidates of key 0 take the version to 3. The invalidate of
key 1 itself then writes version 0, and an access to key 1 between the
replica write and the tag clear hits the old tag, whose version matches
again.

The tag clear is not ordered against the wrap, so the design rule is
wrong. Fix (``CLEAR_PENDING_MISS``): an access whose key has a tag clear
queued in its pipeline is a mismatch, so it parks and fetches. The P2
compare covers the entries of the clear queue. A clear that has left the
queue writes within three cycles, and a wrap needs 256 invalidates.

Fill Dropped on Arrival
-----------------------

Read literally, "its fill is dropped on arrival" releases the outstanding
fetch when the fill enters the fill queue. A second access to the key then
sends a second fetch while the first fill still waits. The fetch
accounting fails, the fill queue is no longer bounded by the fetch limit,
and a fill queued before a broadcast can install an old entry after its tag
clear. Fix (``STALE_AT_INSTALL`` and ``FETCH_TO_WRITE``): the outstanding
fetch is held until its fill writes the tag. The stale mark is taken when
the fill leaves the fill queue at P0.

Replay Blocked by Its Own Entries
---------------------------------

Read literally, "any access to a bucket that already has parked accesses"
also parks a replayed access behind the younger entries of its own round,
which are still in the buffer. Every replay parks again, and the keys hit,
so no fetch is sent and the buffer never empties. Fix (``MATCH_AHEAD``): a
replayed access counts only the waiting entries ahead of its own.

New Request Admitted Before the Replay
--------------------------------------

With the replay started when the fill is in P3, a new request is admitted
in that cycle. It parks behind the armed entries, and its park, forwarded
to P1, parks the older replay. Both keys hit, no fetch is sent, and both
accesses wait for ever. Fix (``ARM_AT_WRITE``): the parked accesses of the
bucket are armed at the edge of the fill's write. Replays take P0 from the
fill's P3 cycle, so no new request is admitted between the write and the
replay.

Access One Cycle Behind a Fill
------------------------------

The single bubble lets an access enter P0 in the cycle after a fill. The
access reads the tags before the fill's write and the context after it.
In the second start state the fill evicts the key of the access from way
0, and the access is answered with the context, and so the host address,
of the other key. The same access can also park just after the fill has
armed its bucket and is then never replayed. Fix (``BUBBLE_TWO``): P0
issues nothing in the two cycles after a fill enters P0. A tag clear
keeps one bubble, because an access behind a clear fails its version
compare. The cost is one cycle a fill.

Early Mark at a Later Invalidate
--------------------------------

With every broadcast of a key marking early every access then waiting on
its fetch, an access that joined the fetch after a first broadcast had made
it stale was marked early by a second one. Its release was then forced,
and it took the stale fill, whose data may have been read before the
invalidate that completed before the access was accepted. The trace of the
pipeline model is given in the following table. Edges are counted from the
start state, every step that is not named is idle, and broadcasts of other
keys play no part.

====  ======================================================================
Edge  Event
====  ======================================================================
1     request A of key 0 accepted into the input queue
2     A enters P1 and reads the tags, key 0 is not cached. Request B of key
      0 is accepted.
4     A parks for its miss and waits on a new fetch of key 0. B enters P1.
6     broadcast of key 0, so its invalidate completes. The fetch is marked
      stale, A is marked early and a tag clear is queued. B parks at this
      edge and waits on the stale fetch, so B is not early. Request C of
      key 0 is accepted at this edge.
7     the tag clear enters P0
8     C enters P1
10    C parks and waits on the stale fetch, so C is not early. The fill of
      key 0 arrives, with data that the home may have read before edge 6.
11    the fill enters P0 at a second broadcast of key 0. The fill is stale,
      and B and C, waiting on it, are marked early.
13    the fill writes its tag with the stale bit set and releases A, B and
      C, all early, so all replay forced
14    A, B and C replay in consecutive cycles and hit the stale tag
19    P5 answers A, and B at edge 20, from the stale fill, which is
      allowed, since both were accepted before edge 6
21    P5 answers C from the same data, read before the invalidate that
      completed at C's acceptance
====  ======================================================================

The message model shows the same fault in one pipeline with one key. An
access misses and the home reads the host. An invalidate completes, which
marks the miss entry sticky, the fetch stale and the access early, and the
home passes the host data as a fill. A second access is accepted and joins
the stale fetch. A second invalidate completes while the fill waits in the
fill queue and marks the second access early. The fill is written stale,
both accesses replay forced, and the second is answered from data read
before the first invalidate.

Fix (``MARK_EARLY_ONCE``): only the broadcast that makes a fetch stale
marks the accesses waiting on it early. An access that joins a stale fetch
may have been accepted after that invalidate completed, so it stays
unmarked, misses on the stale tag and fetches the key again. The fetch
table of the RTL takes the stale mark only for an entry whose stale bit is
still clear.

Stale Way Taken Ahead of an Invalid Way
---------------------------------------

With a stale way counted as free like an invalid one, a fill of another
key took the lowest free way, a stale way, while an invalid way was left,
and a forced replay of the stale key then missed and fetched again. With
every wait counted (``RESET_AT_EVICTION`` off), the pipeline model found
an access that waits on a fourth fetch. Key 0 is broadcast at edges 1, 6,
15 and 25, and the key of another pipeline in between. The trace is given
in the following table.

====  ======================================================================
Edge  Event
====  ======================================================================
5     A of key 0 parks for its miss and waits on a new fetch of key 0
6     the broadcast marks the fetch stale and A early. B of key 0 parks at
      this edge and waits on the fetch, not early.
8     C of key 1 parks behind them and fetches key 1
9     the stale fill writes way 0 with the stale bit and releases A forced
      and B unforced
13    B misses on the stale tag and waits on a new fetch (its second).
      A, forced and ahead of it in P3, is taken along by B's park and waits
      on no fetch.
17    the fill, stale again, writes way 0 and releases B forced, as it was
      early at edge 15
20    the fill of key 1 takes way 0, the lowest free way, while way 1 is
      invalid, so key 0 loses its way
23    A misses and waits on a new fetch of key 0
25    the broadcast marks that fetch stale and A early. B misses at this
      edge and waits on the fetch (its third), not early.
27    the stale fill writes way 1 and releases A forced and B unforced
31    B misses on the stale tag and waits on its fourth fetch
====  ======================================================================

Fix: a fill that finds no way of its key takes an invalid way before any
valid one. The fix first put a stale way ahead of the victim, which left
the fault of section `Stale Way Taken When No Way Is Invalid`_. Every fill
now takes an invalid way first, so the rule has no switch of its own.

Stale Way Taken When No Way Is Invalid
--------------------------------------

With a stale way taken ahead of the victim, a fill of a key that holds no
way took a stale way when no way of the set was invalid, and a forced
replay of the stale key then missed and fetched again. With every wait
counted the pipeline model found an access that waits on a fourth fetch in
its second start state, in which way 1 then held a key of another bucket
for good. The trace is given in the following table. Broadcasts of keys of
other pipelines in the trace play no part.

====  ======================================================================
Edge  Event
====  ======================================================================
1     request A of key 0 accepted into the input queue
2     A enters P1, key 0 is not cached. Request B of key 0 is accepted.
3     B enters P1. Request C of key 1 is accepted.
4     A parks for its miss and waits on a new fetch of key 0. C enters P1.
5     broadcast of key 0. The fetch is marked stale, A early, and a tag
      clear is queued. The fill of key 0 arrives. B parks at this edge and
      waits on the stale fetch, not early.
6     the fill enters P0. C parks for its miss and fetches key 1.
8     the stale fill writes way 0 with the stale bit and releases A forced
      and B unforced
9     A replays forced and hits the stale tag, and B follows at edge 10
11    the tag clear enters P0
12    B misses on the stale tag and waits on a new fetch of key 0 (its
      second). A, forced and ahead of it in P3, is taken along by B's park
      and waits on no fetch.
13    the fill of key 0 arrives
14    the fill enters P0 at a broadcast of key 0, which makes the fetch
      stale and marks B early. The fill of key 1 arrives.
16    the stale fill writes way 0, releases B forced and arms A
17    the fill of key 1 enters P0 ahead of the replays. No way holds key 1
      and none is invalid, so it takes the stale way 0.
19    the fill of key 1 writes way 0, and key 0 loses its way
20    A replays forced and finds no tag of key 0, and B follows at edge 22
22    A parks for its miss and waits on a new fetch of key 0
23    the fill of key 0 arrives
24    the fill enters P0 at a broadcast of key 0, which makes the fetch
      stale and marks A early. B parks at this edge and waits on the fetch
      (its third), not early.
26    the stale fill writes way 0 and releases A forced and B unforced
27    A replays forced and hits the stale tag, and B follows at edge 28
30    B misses on the stale tag and waits on its fourth fetch
====  ======================================================================

The same way loss, repeated in every round of invalidates, holds a request
of the engine for as long as the invalidates go on, since the forced
access that lost its way also lost its forced mark. Fix
(``VICTIM_BEFORE_STALE``, ``VICTIM_MOVES_ON`` and ``KEEP_FORCED``): a
stale way of another key is not preferred to the victim, the victim pointer
moves on from every way that a fill writes, and an access keeps its forced
mark until it completes. A forced access whose way is replaced before it
replays then waits on one more fetch and takes that fill, stale or not.
The fetch was sent after the fill that released the access, so after its
acceptance, and the data check covers it. With the fixes the pipeline model
with every wait counted holds both progress bounds in both start states
when the key of the other bucket is not filled again (section `Results`_).

Forced Replay Ahead of an Older Access
--------------------------------------

With forced replays exempt from the edge rule and from the order check, a
forced replay went on past an older access of its bucket that a broadcast
turned into a mismatch, and was answered first. When the two accesses are
of one key on one port, the later request is answered from the entry that
the invalidate has made old while the earlier one is fetched again, which
breaks the order of entries that the KCE Interface Specification, section
Caching and Invalidates, requires. The pipeline model with the order check
applied to forced replays (``CHECK_FORCED_ORDER``) and both ways free at
the start finds it (run ``kce_pipeline_no_forced_order_park_start_with_held_way``
of section `Results`_) as given in the following table.

====  ======================================================================
Edge  Event
====  ======================================================================
1     request X of key 1 accepted. A broadcast of key 0, which is not
      cached, queues a tag clear.
2     request A of key 0 accepted
3     X enters P1
4     request B of key 1 accepted
5     X parks for its miss and fetches key 1. A enters P1 at a broadcast of
      key 0, which turns it into a mismatch.
6     the fill of key 1 arrives. Request C of key 0 is accepted.
7     A parks and fetches key 0
9     the fill of key 1 writes way 0 and releases X forced. X is answered at
      edge 15.
16    B enters P1 and hits key 1, and C follows at edge 17. The fill of key
      0 arrives at edge 17.
18    B parks behind A without a fetch, and the fill of key 0 enters P0
19    C parks and waits on the fetch of key 0
20    the fill of key 0 writes way 1, not stale, releases A and C forced and
      arms B
21    A, B and C replay at edges 21, 22 and 23
25    broadcast of key 0 with A in P4, B in P3 and C in P2. B is turned into
      a mismatch, parks and fetches key 1. A and C are forced and go on.
26    A is answered
28    C is answered while B, which is older, is unanswered
====  ======================================================================

The top retires completions in slot order, so the ports keep the order of
responses, but not the order of entries. Fix (``FORCED_ORDER_PARK``): a
forced replay in P1 to P4 behind an access of its bucket that the edge rule
converts at the same edge parks too, without a fetch and keeping its
mark. It replays after that access, from the same entry or a newer one.

Replayed Access Parked Behind Younger Ones
------------------------------------------

A replayed access that parks again goes to the tail, behind younger armed
accesses of the same key, and the next fill replays them first. Fix
(``KEEP_ENTRY``): a replayed access keeps its replay entry until it
completes, and parks again in place. A new access then counts only the
entries that wait in the buffer, not those whose access is in flight,
because an in-flight access that completes would otherwise leave the new
one parked with no wake-up.

Converted Hit Parked Behind a Younger Miss
------------------------------------------

An access to key 0 hits and is in P3. The next access, to key 1, misses
and parks. A broadcast then converts the key 0 access, which parks behind
the younger one and is answered after it. Fix (``PARK_TAKES_OLDER``): an
access that parks in P2 takes the older accesses of its bucket in P3 to P5
with it, oldest first. The cost is up to three hits replayed when a miss of
the same bucket follows them within three cycles.

Open Findings
=============

The models show the following on the rules as built. It lengthens the wait
of an access without giving a wrong response.

Forced Replay Lost in a Thrashed Set
------------------------------------

With every wait counted (``RESET_AT_EVICTION`` off) and without
``FILL_HOLD``, the pipeline model finds an access that waits on a fourth
fetch in its second start state, where keys 0 and 1 and the refilled key
of another bucket contend for two ways (run
``kce_pipeline_no_check_data_reset_at_eviction`` of model-14, section
`Results`_). Every fill takes its way as the rules require. The fill of one
key of the bucket takes the victim, which holds the other key, while the
forced accesses of that other key wait to replay. They find no tag when
they replay, and each waits on one more fetch and takes its fill. The
refill of the key of the other bucket then evicts the first key in turn,
and the rounds repeat.

With ``FILL_HOLD``, no fill of the set enters P0 after the one at the
next tag slot until the released access has read the tags again, so the
access hits the way that its fill wrote, unless it waits in bucket order behind an
older parked access of its bucket. The run of this case with the rule in
model-15 found no error in the 69,740,000 states that it reached before it
was cut off at 2,400 s. That is no verdict, so the finding is not closed.
Without the rule the same run fails on the bound after 30,652,288 states
and 890 s. In its trace the fill of key 1 releases a forced access of key
1, and the fill of key 0 at the next tag slot takes the victim, as the
hold allows. The refill of the key of the other bucket then enters P0
ahead of the replay and takes the way of key 1, which the hold prevents.

A released access that waits behind an older parked access holds no fill,
so the fills of the other keys of its set can still evict its way while it
waits, and each eviction costs a forced access one more fetch. The rules do
not bound the number of such evictions, and in the RTL the fills of other
sets also move the victim pointer that the sets of a pipeline share. The
progress bound of both models is therefore counted from the last eviction
of the key's way.

Bench Tests
===========

The counterexamples of section `Counterexamples and Fixes`_ are directed
tests of the top bench, as listed in the following table, except those of
sections `Stale Way Taken Ahead of an Invalid Way`_, `Stale Way Taken When
No Way Is Invalid`_ and `Forced Replay Ahead of an Older Access`_, which
have no test in the bench. The counterexample
of ``MARK_EARLY_ONCE`` is the second-invalidate phase of
``test=invalidate``. The other tests run together as ``test=protocol``,
which passes. A
variant of the first, with a fill taking P0 in the cycle of the replica
write, runs as ``test=wrap``. It failed on the frozen RTL: the fill held
the tag clear back one cycle, and an access in that cycle hit the revoked
key's old tag after the version wrap, since the RTL lacked the
``CLEAR_PENDING_MISS`` comparison that the models carry. The RTL now makes
it in P1, against the clear queue's entries and the entry being written,
and the run passes. The cycle offsets are counted from the command's
acceptance at ``cmd_ready``.

=========================  ==================================================
Test                       Sequence and check
=========================  ==================================================
wrap with queued clear     cache key K, then send 255 invalidates of other
                           keys of its bucket owned by other pipelines with K
                           left unused, then invalidate K and access K in each
                           cycle 0 to 12 after the command. Every response
                           returns the rewritten entry.
fill overtaken by its      miss on K, then invalidate K at each offset 0 to
invalidate                 10 cycles after its host data. Exactly one more
                           host read of K is seen, and every later response
                           returns the new entry.
duplicate fetch            three accesses to a missing key in consecutive
                           cycles and one more while its fill is entering,
                           with the key's entry present and then absent.
                           One host read is seen.
access behind a fill       fill one set with keys A and B, access A in every
                           cycle while misses on C and D fill the set. No
                           response of A carries a host address of another
                           key.
request at the replay      park a miss, then send a request of the same bucket
                           in each cycle around the fill. Every request is
                           answered within 64 cycles.
replay of a reparked       park three accesses to one key, then invalidate it
access                     while the replays are in flight. All are answered,
                           in port order, from the new entry.
converted hit              hit on key A, miss on key B of the same bucket one
                           cycle later, then invalidate a third key of the
                           bucket one to three cycles later. All are answered
                           with the right entries.
=========================  ==================================================

Running the Models
==================

``model/run_models.sh`` needs ``rumur``, ``gcc`` and ``timeout``. It
writes the generated C, the verifiers, the logs and a summary into
``build/model/`` (``summary.txt``, or ``summary_quick.txt`` with
``--quick``) and the models with rules switched off into
``build/model/mutants/``. Each verifier runs with four threads, within the
limit given in the following table.

======================================  =======
Run                                     Limit
======================================  =======
pipeline model, data check              1,500 s
pipeline model, unordered               300 s
other full runs and bases of mutants    600 s
mutants of ``FORCED_ORDER_PARK``,       600 s
``KEEP_FORCED`` and the fill way rules
base of the mutant of ``FILL_HOLD``     2,400 s
mutant of ``FILL_HOLD``                 1,800 s
each other mutant                       300 s
======================================  =======

A run cut off by its limit gives no verdict, and a mutant cut off by its
limit survives. The script exits with a non-zero status when a full run
finds an error or gives no verdict, or when a mutant does not fail with its
expected property. With ``--quick`` it runs only the mutants and the base
runs of the mutants of the fill way rules and of ``FILL_HOLD``. The base of
the mutant of ``FILL_HOLD`` runs the second start state alone
(``START_WITH_FREE_WAYS`` off). The last ``--quick`` run, made without
``FILL_HOLD``, exits with a non-zero status because of the four surviving
mutants and the mutant of ``MARK_EARLY``, which failed on the fill queue of
2. No full or ``--quick`` run has been made with ``FILL_HOLD``.
