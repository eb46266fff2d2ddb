"""Reading a GDS and finding its top cell, for the project's layout checks"""

try:
    import klayout.db as db
except ImportError:
    import pya as db


def read_top(path, top_name, fail):
    """The layout and its top cell: the one named, or the only one. fail(message) does not return."""
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {path}, name one with --top")
        top = tops[0]
    if top.bbox().empty():
        fail(f"{top.name} in {path} is empty")
    return layout, top
