# configuration	spare cell	reason
dfe	spare_ring_0_6	its AO221 with all five inputs used could not be reached past the held wiring (router short on M2 between A1 and C)
