# Serenje-PXR reference model
