# Rows round the partitions

# Keep the two middle rows of each 15.12 um channel, which the tool's default
# margin would take out too. The rows that touch a partition go, because
# their Metal1 rails would short to its outline, and so do the last five
# sites before its west and east edges.
cut_rows -halo_width_x 2.40 -halo_width_y 1.00
