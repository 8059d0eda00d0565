# Layout parts of the top that the router's repairs follow, set once before the floorplan and
# kept in each saved database. The noise cures buffer every net into or over the slices for
# edges much sharper than any Liberty or constraint limit (3,145 nets and 4,899 buffers at the
# global route of release 1.0); no limit of the specification asks for them.
set_signoff_parts -noise_cures 0
