# ---------------------------------------------------------------------------
# __init__.py  IP-TFS reference model package
# ---------------------------------------------------------------------------

from . import (channel, classifier, decap, drops, encap, frames,  # noqa: F401
               trace)
