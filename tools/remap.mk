# Mapping of an ECO cone onto the spare kinds, with gatesyn

# $(call remap_cone,CONE,DONT_USE,OUTPUT,LOG,LIBERTY) maps the combinational module
# eco_cone with every cell named in the DONT_USE file barred. gatesyn builds it
# for area, since the cone has no timing of its own.
define remap_cone
$(GATESYN) --top eco_cone $(addprefix --lib ,$(5)) $$(sed 's/^/--dont-use /' $(2)) -o $(3) $(1) > $(4) 2>&1 \
	|| { tail -20 $(4); rm -f $(3); exit 1; }
endef
