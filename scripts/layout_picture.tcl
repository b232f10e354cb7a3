# Usage: openroad -no_splash -exit scripts/layout_picture.tcl with INPUT (.odb) and OUTPUT (.png) set,
# and QT_QPA_PLATFORM=offscreen when no display is present.
read_db $::env(INPUT)

# VIEW
# Supply nets are left out so that the cells show. Above about 0.24 um a pixel the viewer no longer
# draws standard cells, so the picture is taken at 0.2 um a pixel and reduced to a palette afterwards.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUTPUT)
