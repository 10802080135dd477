Breithorn-PTS
#############

Breithorn-PTS is the preamble fine-timing synchronizer of one receive chain of a 60 GHz baseband. It averages
the Ga and Gb occurrences of a packet's preamble, correlates the averaged spans in eight tiles of
multiply-accumulate lanes, and reports the timing hypothesis with the smallest metric. It is built in ASAP7
for a 1.0 GHz core clock.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   verification
   releases
