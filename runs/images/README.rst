Layout pictures
===============

``make run-images`` (and ``REVISION=final make run-images``) writes these pictures from
the routed layout of ``build/<revision>/layout``: ``<revision>_final.png`` (every layer),
``<revision>_final_congestion.png``, ``<revision>_final_density.png`` and
``<revision>_floorplan.png`` (supply and signal wires hidden, macros and pin groups
labelled). The committed ones are from the layouts ``base_run16`` and ``final_run8``.
