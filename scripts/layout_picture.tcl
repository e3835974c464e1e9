# picture of the routed block from its DEF, in an offscreen openroad session
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and wires, without fill and the power grid's top straps
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
