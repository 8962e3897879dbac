# ===========================================================================
# eco_room_image.tcl  Picture of the ECO's room of new cells
# ===========================================================================
# Usage (from the repository root, on a routed ECO database):
#   ECO_IMAGE_ODB=build/flow/top_eco/results/asap7/inanga_voc/eco/6_final.odb \
#   ECO_IMAGE_OUT=runs/inanga_voc_eco_room_release2.png \
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/eco_room_image.tcl
# Draws cell outlines only, x 415 to 465 um and y 180 to 215 um (the ECO's
# room below the spine's centre, between the middle channel's tiles), with
# every cell of the result bus arbiter (u_arbiter: the ECO's new cells, the
# spare gates that it used and its hold buffers) highlighted in green.
read_db $::env(ECO_IMAGE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "*u_arbiter*" -highlight 0
save_image -area {415 180 465 215} -width 2000 $::env(ECO_IMAGE_OUT)
