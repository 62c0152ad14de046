..
   ===========================================================================
   index.rst  Document list of Crabapple-STS
   ===========================================================================

#######################
Crabapple-STS documents
#######################

The documents of the block are listed below.

====================================  =========================================================
Document                              Content
====================================  =========================================================
`Block specification <spec.rst>`_     Design, floorplan, clocking, derived sizes and margins,
                                      targets
`Interface <interface.rst>`_          Ports, packets, registers, numbering, sequencing and
                                      concurrent requests
`Design review <design_review.rst>`_  Review findings, fixes and the tests that cover them
`Integration <integration.rst>`_      Hand-off views, supplies and taps, clocks and test for
                                      the chip top
====================================  =========================================================
