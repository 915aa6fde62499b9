# ------------------------------------------------------------------------------
# eco_resize_via.py  Fault injection for the via check of eco_resize.py
# ------------------------------------------------------------------------------
# Run as eco_resize.py is (make -f flow/flow.mk probe-resize). The new
# master's output pin is read 300 nm to the left of where it lies, so the
# via of the gate's output net no longer meets it; eco_resize.py must stop
# on its via check and write nothing.
import os
import sys

sys.path.insert(0, os.path.join(os.environ["KITE_ROOT"], "flow", "scripts"))
import eco_resize  # noqa: E402

true_master_pins = eco_resize.master_pins


def shifted_master_pins(master):
    pins = true_master_pins(master)
    if master.getName() == os.environ["KITE_PROBE_MASTER"]:
        sig_type, shapes = pins["GCLK"]
        pins["GCLK"] = (sig_type, {(layer, x0 - 300, y0, x1 - 300, y1) for layer, x0, y0, x1, y1 in shapes})
    return pins


eco_resize.master_pins = shifted_master_pins
eco_resize.main()
