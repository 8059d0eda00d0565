Cell counts and the descriptor pool size
========================================

The requirements estimate 22,000 cells per slice, 15,000 in the spine and 191,000 in all, and let the descriptor pool take 256 to 1,024 entries after trial synthesis. We counted both levels at their first complete synthesis and chose the pool size that comes nearest the total.

=================================== ============ ============ =================
level                               synthesized  placed       source
=================================== ============ ============ =================
qm_slice, DESC_ENTRIES = 512        24,146       27,485       record 07
qm_top spine alone                  1,848        6,572        record 03
block, 8 slices and the spine       195,016      226,452
=================================== ============ ============ =================

The placed counts include the scan swap's port buffers, hold buffers and, in the spine, about 3,250 repeaters on the spine wires and 1,446 port buffers; tap and end cells are not counted.

Each step of the pool size moves a slice by roughly 1,500 cells: 256 descriptors more or fewer change the free-list bitmap and its two-level search, the remaining-copy memory's address and the descriptor index in the link word. At 256 entries the block would synthesize to about 183,000 cells, 8,000 under the estimate, and at 1,024 to about 207,000, 16,000 over it. At 512 it is 195,016, 4,000 over, so DESC_ENTRIES stays 512. That also keeps the plan's memory list of ten SRAMs per slice and 80 in all.

The spine needs far fewer cells than the requirements' 15,000: grant capture and steering, the lane registers, the credit registers, the register port with its crossings, the BIST status and the reset tree synthesize to 1,848 cells, and placement adds repeaters and port buffers for 6,572. The estimate is corrected in the specification, and no logic was added to reach a size.
