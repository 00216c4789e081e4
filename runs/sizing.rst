Cluster table size
==================

The requirements ask for about 31,000 cells, and the plan lets the cluster table hold 8 to 24
entries after trial synthesis. We synthesized the full design of commit 2ca0348 at the slow corner
with each size below (3 or 8 threads; cells as synthesis counts them, buffers and ties included,
before scan) and ran the whole bench on 8 and 12 entries.

===============  =======  =========  ==========================  ==========================================
CLUSTER_ENTRIES  cells    registers  area with the SRAMs (mm2)   bench
===============  =======  =========  ==========================  ==========================================
8                51,875   10,012     3.510                       8 runs fail: the full table evicts
                                                                 clusters (flag 3), event rate 43.3 Mevent/s
12               56,678   10,726     3.581                       workload, unequal and reorder fail on
                                                                 evicted clusters, event rate 62.25
16               60,954   11,438     3.647                       all 11 runs pass, 100 Mhit/s, 62.5 Mevent/s
24               70,213   12,864     3.788                       not run
===============  =======  =========  ==========================  ==========================================

Every size is far above 31,000 cells. The table costs about 1,150 cells an entry, and the reorder
controller about 13,400 (page links and bin lists in flip-flops, each with an enable multiplexer,
since the kit has no enable flip-flop), against 4,500 planned.

Eight entries come nearest the estimate, but with them the workload's traffic keeps the table
full, every new cluster evicts an open one, and each eviction scans the table, so the record rate
falls to 43 Mevent/s and clusters are split. Twelve entries still evict at the workload's rate.
Cutting the table below 16 would cut function, which the sizing rule does not allow, so
``CLUSTER_ENTRIES`` stays at 16.

The bench's eviction case opens twenty entries on purpose, so it also fails below 16; that case
is written for the table size of the specification.

Not run: the bench at 24 entries, and layout at any size but 16.
