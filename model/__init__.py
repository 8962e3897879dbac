# ===========================================================================
# __init__.py  Reference model of Inanga-VOC
# ===========================================================================

import os

# Pin the BLAS thread count so that runs repeat and stay within two cores.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")
