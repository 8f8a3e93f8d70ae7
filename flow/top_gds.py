# ------------------------------------------------------------------
# top_gds.py
# Platform cells and partition layouts in one library
# ------------------------------------------------------------------

# Run by KLayout in batch mode, with these variables given by -rd:
# gds_files (the platform's cells), partition_files, out_file.

import pya

# A partition's GDS holds copies of the platform's cells. Those are
# skipped, so each cell comes once, from the platform, and the
# partition's references bind to it.
library = pya.Layout()
for gds_file in gds_files.split():
    library.read(gds_file)

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for partition_file in partition_files.split():
    library.read(partition_file, options)

library.write(out_file)
print("top gds: wrote %s, %d cells" % (out_file, library.cells()))
