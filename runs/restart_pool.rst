Restart pool
============

Tests at the ports found two ways in which endpoints of a function got nothing for as long as software kept other
endpoints of the same function streaming, on the RTL of 87e0a84. Both came from the nine-entry restart list in which
a function's endpoints let go for others waited.

- The list took endpoints that already waited elsewhere. A doorbell that arrives while its endpoint's yielding ring
  is being released finds no matchable ring, so it enters the allocation queue, or sets its guest slot's bit when
  the queue is full. The release then put the endpoint into the list as well, since a push was checked against
  nothing. The queue entry started the endpoint, and its list entry stayed. With sixteen endpoints of one function
  with work, the list filled with such entries, and a full list stopped every yield and every offer of a set bit,
  so endpoints whose slot bits were set waited while software wrote.
- The list size bounded the turns. With eight endpoints on rings and nine in the list no ring yielded, so any
  further endpoint with work waited until a ring holder read a TRB whose cycle bit did not match, which does not
  happen while software keeps it fed. The interface note and the specification stated that bound (16 endpoints
  with work at N = 16), which neither the requirements nor xHCI give.

The mend
--------

A function's let-go endpoints now wait in a restart pool shared by all functions: one 31-bit DCI mask per guest
slot with endpoints in it, tagged with the function and guest slot, in 256 + 2N words (288 at N = 16). Every guest
slot with work is mapped, and no two mapped guest slots share one of the 256 physical slots, so the pool holds every
endpoint of every function that can be let go, and the number of endpoints that take turns has no bound of its own.
A yield starts only while N + 3 words are free, which the 2N spare words keep true. Each function has a head, the
next endpoint to start, picked in word and DCI order after the last head, so each endpoint in the pool becomes head
in turn. The head is started by its own guest slot and DCI, as the list head was, so no scan reads a context that no
doorbell asked for, and a doorbell to an endpoint in the pool coalesces with it.

A let-go endpoint joins the pool only when it waits nowhere else: not in its function's allocation queue, not under
its slot's bitmap bit, not in the pending doorbell register, and not at or after the step of a running scan of its
slot. The stopped scan, which existed only for a full list, is gone, since a scan step now always finds its function
able to yield.

The pool is about 11,800 flops of masks and tags, against 1,920 in the lists and stopped scans. A list per function
of the same reach would need 1,976 entries of 11 bits each, and a mask for each of the 1,024 guest slots 31,744
flops. The words are sized from the physical slots, so a hypervisor error that maps two guest slots to one physical
slot, or guest slots unmapped while endpoints of them wait, can fill the pool. Yields then stop, which the lookup
note lists among its known limits.
