# PICTURE OF THE UNITS
# The ECO rewrites 6_final.odb in place, so the picture waits for its stamp. KLayout needs an
# application object for Qt's fonts, and with no display that takes the offscreen platform.
.PHONY: unit-image

unit-image: doc/images/layout_units.png

doc/images/layout_units.png: $(RESULTS)/6_eco.done scripts/unit_map.tcl scripts/unit_image.py
	@mkdir -p $(BUILD)
	scripts/openroad_script.sh scripts/unit_map.tcl $(RESULTS)/6_final.odb $(BUILD)/layout_units.csv
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/unit_image.py \
		-rd csv_file=$(BUILD)/layout_units.csv -rd png=$@
