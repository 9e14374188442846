"""The RTL files of a design file, with rtl/ replaced by a copy's folder."""

import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def design_sources(design, rtl):
    """design: the loaded design file; rtl: the RTL folder, relative to the
    project's root or absolute. Returns absolute paths in the file's order."""
    rtl = os.path.abspath(os.path.join(ROOT, rtl))
    sources = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = os.path.join(rtl, name[len("rtl/"):])
        sources.append(os.path.join(ROOT, name))
    return sources
